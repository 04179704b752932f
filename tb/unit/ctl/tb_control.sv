// ----------------------------------------------------------------------------
// tb_control.sv
// Unit bench of the sequencer and register file
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_control;

  // ==========================================================================
  // Clocks and gates
  // ==========================================================================

  // The gates are closed in reset, so the flops behind them reset only on
  // the falling edge of rst_n, which therefore comes after time zero.
  logic clk_root = 1'b0;
  logic rst_n = 1'b1;

  always #6.06 clk_root = ~clk_root;

  initial #1 rst_n = 1'b0;

  logic corr_clk_req;
  logic win_clk_req;
  logic est_clk_req;
  logic ctl_clk_req;
  logic win_own_req;
  logic corr_clk;
  logic win_clk;
  logic est_clk;
  logic ctl_clk;

  bench_gate u_gate_corr (.clk(clk_root), .rst_n(rst_n), .en_next(corr_clk_req), .gclk(corr_clk));
  bench_gate u_gate_win  (.clk(clk_root), .rst_n(rst_n), .en_next(win_clk_req | win_own_req), .gclk(win_clk));
  bench_gate u_gate_est  (.clk(clk_root), .rst_n(rst_n), .en_next(est_clk_req), .gclk(est_clk));
  bench_gate u_gate_ctl  (.clk(clk_root), .rst_n(rst_n), .en_next(ctl_clk_req), .gclk(ctl_clk));

  // ==========================================================================
  // Control under test
  // ==========================================================================

  logic              reg_req = 1'b0;
  logic              reg_write = 1'b0;
  logic [11:0]       reg_addr = '0;
  logic [31:0]       reg_wdata = '0;
  logic              reg_ack;
  logic [31:0]       reg_rdata;
  logic              reg_err;
  logic [23:0]       head = '0;
  logic              epoch_tick = 1'b0;
  logic              res_start;
  logic [23:0]       res_base;
  logic [11:0]       res_len;
  logic              res_sent;
  logic              res_skip = 1'b0;
  logic [255:0]      sig;
  logic [15:0]       thr_scale;
  logic [31:0]       thr_floor;
  logic              pass_start;
  logic [23:0]       pass_t0;
  logic [8:0]        pass_skip_below;
  logic [7:0]        skip_valid;
  logic [7:0][11:0]  skip_index;
  logic [7:0][29:0]  skip_floor;
  logic              pass_done;
  logic              det;
  logic [23:0]       peak_t;
  logic [31:0]       peak_power;
  logic              peak_prefix;
  logic              corr_busy;
  logic              est_start;
  logic [23:0]       est_peak;
  logic              est_prefix;
  logic              est_done;
  logic [23:0]       est_t_floor;
  logic [4:0]        est_frac;
  logic [15:0]       est_dop;
  logic [15:0]       est_amp_i;
  logic [15:0]       est_amp_q;
  logic              est_busy;
  logic              regen_start;
  logic              regen_done;
  logic              regen_busy;
  logic              rpt_valid;
  logic              rpt_ready = 1'b1;
  logic [63:0]       rpt_data;

  control #(
    .LANES (64)
  ) dut (
    .clk_root        (clk_root),
    .clk             (ctl_clk),
    .rst_n           (rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_err         (reg_err),
    .head            (head),
    .epoch_tick      (epoch_tick),
    .epoch_start     (),
    .res_start       (res_start),
    .res_base        (res_base),
    .res_len         (res_len),
    .res_sent        (res_sent),
    .res_skip        (res_skip),
    .sig             (sig),
    .thr_scale       (thr_scale),
    .thr_floor       (thr_floor),
    .pass_start      (pass_start),
    .pass_t0         (pass_t0),
    .pass_skip_below (pass_skip_below),
    .skip_valid      (skip_valid),
    .skip_index      (skip_index),
    .skip_floor      (skip_floor),
    .pass_done       (pass_done),
    .det             (det),
    .peak_t          (peak_t),
    .peak_power      (peak_power),
    .peak_prefix     (peak_prefix),
    .corr_busy       (corr_busy),
    .est_start       (est_start),
    .est_peak        (est_peak),
    .est_prefix      (est_prefix),
    .est_done        (est_done),
    .est_t_floor     (est_t_floor),
    .est_frac        (est_frac),
    .est_dop         (est_dop),
    .est_amp_i       (est_amp_i),
    .est_amp_q       (est_amp_q),
    .est_busy        (est_busy),
    .regen_start     (regen_start),
    .regen_done      (regen_done),
    .regen_busy      (regen_busy),
    .rpt_valid       (rpt_valid),
    .rpt_ready       (rpt_ready),
    .rpt_data        (rpt_data),
    .corr_clk_req    (corr_clk_req),
    .win_clk_req     (win_clk_req),
    .est_clk_req     (est_clk_req),
    .ctl_clk_req     (ctl_clk_req)
  );

  // ==========================================================================
  // Unit stand-ins on their gated clocks
  // ==========================================================================

  // Each round takes its outcome from these scripts, indexed by pass number
  logic        script_det   [64];
  logic [23:0] script_peak  [64];
  logic [23:0] script_floor [64];
  logic [4:0]  script_frac  [64];
  logic [15:0] script_amp_i [64];
  logic [15:0] script_amp_q [64];
  int          pass_length = 200;
  int          passes = 0;
  int          estimates = 0;
  int          regens = 0;
  int          skip_seen_valid [64];
  logic [11:0] skip_seen_index [64][8];
  logic [29:0] skip_seen_floor [64][8];
  logic [23:0] t0_seen [64];
  logic [8:0]  below_seen [64];

  int corr_count;

  always_ff @(posedge corr_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_busy  <= 1'b0;
      pass_done  <= 1'b0;
      corr_count <= 0;
    end else begin
      pass_done <= 1'b0;
      if (pass_start && !corr_busy) begin
        corr_busy  <= 1'b1;
        corr_count <= 1;
        t0_seen[passes] <= pass_t0;
        below_seen[passes] <= pass_skip_below;
        skip_seen_valid[passes] <= int'(skip_valid);
        for (int slot = 0; slot < 8; slot++) begin
          skip_seen_index[passes][slot] <= skip_index[slot];
          skip_seen_floor[passes][slot] <= skip_floor[slot];
        end
      end else if (corr_busy) begin
        corr_count <= corr_count + 1;
        if (corr_count == pass_length - 1) begin
          pass_done <= 1'b1;
          det       <= script_det[passes];
          peak_t    <= script_peak[passes];
          peak_power <= 32'(passes + 1) << 20;
          peak_prefix <= passes[0];
        end
        if (pass_done) begin
          corr_busy <= 1'b0;
          passes    <= passes + 1;
        end
      end
    end
  end

  int est_count;

  always_ff @(posedge est_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_busy  <= 1'b0;
      est_done  <= 1'b0;
      est_count <= 0;
    end else begin
      est_done <= 1'b0;
      if (est_start) begin
        if (est_peak != script_peak[passes - 1]) begin
          $error("estimator started at %0d, expected %0d", est_peak, script_peak[passes - 1]);
        end
        if (est_prefix !== 1'((passes - 1) % 2)) begin
          $error("estimator started with prefix %0d after pass %0d", est_prefix, passes - 1);
        end
        est_busy  <= 1'b1;
        est_count <= 1;
      end else if (est_busy) begin
        est_count <= est_count + 1;
        if (est_count == 40) begin
          est_done    <= 1'b1;
          est_t_floor <= script_floor[passes - 1];
          est_frac    <= script_frac[passes - 1];
          est_dop     <= 16'h1234 + 16'(passes);
          est_amp_i   <= script_amp_i[passes - 1];
          est_amp_q   <= script_amp_q[passes - 1];
        end
        if (est_done) begin
          est_busy  <= 1'b0;
          estimates <= estimates + 1;
        end
      end
    end
  end

  int regen_count;

  always_ff @(posedge est_clk or negedge rst_n) begin
    if (!rst_n) begin
      regen_busy  <= 1'b0;
      regen_done  <= 1'b0;
      regen_count <= 0;
    end else begin
      regen_done <= 1'b0;
      if (regen_start) begin
        if (regen_busy) begin
          $error("regenerator started while busy, %0d cycles into its run", regen_count);
        end
        regen_busy  <= 1'b1;
        regen_count <= 1;
      end else if (regen_busy) begin
        regen_count <= regen_count + 1;
        if (regen_count == 30) begin
          regen_done <= 1'b1;
        end
        if (regen_done) begin
          regen_busy <= 1'b0;
          regens     <= regens + 1;
        end
      end
    end
  end

  // Residual reader: the words of a range leave one per cycle, the first
  // RES_DELAY cycles after it reaches an idle reader. A range given while
  // words are left continues the run.
  localparam int RES_DELAY = 7;

  int          words_left = 0;
  int          res_delay = 0;
  int          reads = 0;
  int          dry_waits = 0;
  int          continued = 0;
  logic [23:0] read_base [16];
  logic [11:0] read_len  [16];

  assign win_own_req = (words_left != 0);

  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      res_sent   <= 1'b0;
      words_left <= 0;
      res_delay  <= 0;
    end else begin
      int left;
      left = words_left;
      res_sent <= 1'b0;
      if (res_delay > 0) begin
        res_delay <= res_delay - 1;
      end else if (left != 0) begin
        res_sent <= 1'b1;
        left = left - 1;
        if (left == 0 && dut.u_seq.res_pending) begin
          dry_waits <= dry_waits + 1;
        end
      end
      if (res_start) begin
        if (left != 0) begin
          continued <= continued + 1;
        end
        read_base[reads] <= res_base;
        read_len[reads] <= res_len;
        reads <= reads + 1;
        if (left == 0) begin
          res_delay <= RES_DELAY - 1;
        end
        left = left + int'(res_len);
      end
      words_left <= left;
    end
  end

  // Reports taken at the port
  logic [63:0] taken [64];
  int          reports = 0;

  always_ff @(posedge clk_root) begin
    if (rpt_valid && rpt_ready) begin
      taken[reports] <= rpt_data;
      reports <= reports + 1;
    end
  end

  // ==========================================================================
  // Procedures
  // ==========================================================================

  int errors = 0;

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      $display("FAIL %s: got %h, want %h", what, got, want);
      errors++;
    end
  endtask

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output logic err);
    @(posedge clk_root);
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    do @(posedge clk_root); while (!reg_ack);
    rdata = reg_rdata;
    err = reg_err;
    reg_req <= 1'b0;
    @(posedge clk_root);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic want_err);
    logic [31:0] rdata;
    logic        err;
    access(1'b1, addr, data, rdata, err);
    check($sformatf("write %03h error", addr), 64'(err), 64'(want_err));
  endtask

  task automatic read_reg(input logic [11:0] addr, input logic [31:0] want, input logic want_err);
    logic [31:0] rdata;
    logic        err;
    access(1'b0, addr, 32'h0, rdata, err);
    check($sformatf("read %03h error", addr), 64'(err), 64'(want_err));
    check($sformatf("read %03h", addr), 64'(rdata), 64'(want));
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] value);
    logic err;
    access(1'b0, addr, 32'h0, value, err);
  endtask

  task automatic tick(input int block);
    @(posedge clk_root);
    head <= 24'(block * 2048);
    epoch_tick <= 1'b1;
    @(posedge clk_root);
    epoch_tick <= 1'b0;
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    do begin
      repeat (20) @(posedge clk_root);
      read_value(12'h008, status);
    end while (status[0]);
  endtask

  task automatic script(input int pass, input logic detect, input int peak,
                        input int t_floor, input int frac, input int amp_i, input int amp_q);
    script_det[pass]   = detect;
    script_peak[pass]  = 24'(peak);
    script_floor[pass] = 24'(t_floor);
    script_frac[pass]  = 5'(frac);
    script_amp_i[pass] = 16'(amp_i);
    script_amp_q[pass] = 16'(amp_q);
  endtask

  function automatic logic [10:0] amplitude(input int value);
    int magnitude;
    int rounded;
    magnitude = ((value < 0 ? -value : value) + 16) >>> 5;
    rounded = value < 0 ? -magnitude : magnitude;
    if (rounded > 1023) begin
      rounded = 1023;
    end
    return 11'(rounded);
  endfunction

  function automatic logic [63:0] report_word(input int pass, input int round);
    return {2'(round), amplitude(int'($signed(script_amp_q[pass]))), amplitude(int'($signed(script_amp_i[pass]))),
            16'h1234 + 16'(pass + 1), script_frac[pass], script_floor[pass][18:0]};
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] CTRL         = 12'h004;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [11:0] FLAGS        = 12'h00C;
  localparam logic [11:0] ROUND_LIMIT  = 12'h010;
  localparam logic [11:0] THR_SCALE    = 12'h014;
  localparam logic [11:0] THR_FLOOR    = 12'h018;
  localparam logic [11:0] DROP_COUNT   = 12'h01C;
  localparam logic [11:0] SKIP_COUNT   = 12'h020;
  localparam logic [11:0] PASS_CYCLES  = 12'h024;
  localparam logic [11:0] EPOCH_CYCLES = 12'h028;
  localparam logic [11:0] EPOCH_COUNT  = 12'h02C;
  localparam logic [11:0] SIG0         = 12'h040;

  int          expected = 0;
  logic [63:0] want_reports [64];
  logic [31:0] value;

  initial begin
    for (int pass = 0; pass < 64; pass++) begin
      script(pass, 1'b0, 0, 0, 0, 0, 0);
    end

    repeat (5) @(posedge clk_root);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk_root);

    // Reset values
    read_reg(ID, 32'h4252_0040, 1'b0);
    read_reg(CTRL, 32'h0, 1'b0);
    read_reg(STATUS, 32'h0, 1'b0);
    read_reg(FLAGS, 32'h0, 1'b0);
    read_reg(ROUND_LIMIT, 32'h4, 1'b0);
    read_reg(THR_SCALE, 32'h40, 1'b0);
    read_reg(THR_FLOOR, 32'h1000, 1'b0);
    read_reg(DROP_COUNT, 32'h0, 1'b0);
    read_reg(SKIP_COUNT, 32'h0, 1'b0);
    read_reg(PASS_CYCLES, 32'h0, 1'b0);
    read_reg(EPOCH_CYCLES, 32'h0, 1'b0);
    read_reg(EPOCH_COUNT, 32'h0, 1'b0);
    for (int k = 0; k < 8; k++) begin
      read_reg(SIG0 + 12'(4 * k), 32'h0, 1'b0);
    end

    // Unmapped addresses and refused writes
    read_reg(12'h030, 32'h0, 1'b1);
    read_reg(12'h060, 32'h0, 1'b1);
    read_reg(12'hFFC, 32'h0, 1'b1);
    write_reg(12'h03C, 32'h1, 1'b1);
    write_reg(ID, 32'hFFFF_FFFF, 1'b1);
    write_reg(STATUS, 32'hFFFF_FFFF, 1'b1);
    write_reg(PASS_CYCLES, 32'h1, 1'b1);
    write_reg(EPOCH_CYCLES, 32'h1, 1'b1);
    write_reg(EPOCH_COUNT, 32'h1, 1'b1);
    write_reg(ROUND_LIMIT, 32'h0, 1'b1);
    write_reg(ROUND_LIMIT, 32'h5, 1'b1);
    write_reg(ROUND_LIMIT, 32'h7, 1'b1);
    read_reg(ID, 32'h4252_0040, 1'b0);
    read_reg(ROUND_LIMIT, 32'h4, 1'b0);

    // Writable registers
    write_reg(ROUND_LIMIT, 32'hFFFF_FFF3, 1'b0);
    read_reg(ROUND_LIMIT, 32'h3, 1'b0);
    write_reg(ROUND_LIMIT, 32'h4, 1'b0);
    write_reg(THR_SCALE, 32'hABCD_0050, 1'b0);
    read_reg(THR_SCALE, 32'h0050, 1'b0);
    write_reg(THR_FLOOR, 32'h0001_2345, 1'b0);
    read_reg(THR_FLOOR, 32'h0001_2345, 1'b0);
    for (int k = 0; k < 8; k++) begin
      write_reg(SIG0 + 12'(4 * k), 32'h1111_1111 * (k + 1), 1'b0);
    end
    for (int k = 0; k < 8; k++) begin
      read_reg(SIG0 + 12'(4 * k), 32'h1111_1111 * (k + 1), 1'b0);
    end
    check("sig to units", 64'(sig[63:0]), 64'h2222_2222_1111_1111);
    write_reg(CTRL, 32'h1, 1'b0);
    read_reg(CTRL, 32'h1, 1'b0);

    // ------------------------------------------------------------------------
    // Epoch 1 (head 2048): owned, deferred at the next first offset, below
    // zero, then no detection
    // ------------------------------------------------------------------------
    script(0, 1'b1, 1000, 999, 24, 3200, -1600);
    script(1, 1'b1, 1792, 1792, 16, 500, 500);
    script(2, 1'b1, 0, 32'h00FF_FFFF, 20, 700, 700);
    script(3, 1'b0, 0, 0, 0, 0, 0);
    tick(1);
    repeat (3) @(posedge clk_root);
    read_reg(STATUS, 32'h1, 1'b0);
    write_reg(SIG0, 32'hDEAD_BEEF, 1'b1);
    wait_idle();
    read_reg(SIG0, 32'h1111_1111, 1'b0);
    want_reports[expected++] = report_word(0, 0);
    check("epoch 1 passes", 64'(passes), 64'd4);
    check("epoch 1 regenerations", 64'(regens), 64'd1);
    check("epoch 1 first offset", 64'(t0_seen[0]), 64'h00FF_FF01);
    check("epoch 1 skip below", 64'(below_seen[0]), 64'd255);
    check("epoch 1 round 0 skip list", 64'(skip_seen_valid[0]), 64'h0);
    check("epoch 1 round 1 skip list", 64'(skip_seen_valid[1]), 64'h2);
    check("epoch 1 round 1 handled entry", 64'(skip_seen_index[1][1]), 64'd1255);
    check("epoch 1 round 1 handled floor", 64'(skip_seen_floor[1][1]), 64'd4096);
    check("epoch 1 round 2 deferred entry", 64'(skip_seen_index[2][2]), 64'd2047);
    check("epoch 1 round 2 deferred floor", 64'(skip_seen_floor[2][2]), 64'd524288);
    check("epoch 1 round 3 skipped entry", 64'(skip_seen_index[3][3]), 64'd255);
    check("epoch 1 round 3 skipped floor", 64'(skip_seen_floor[3][3]), 64'd786432);
    check("epoch 1 round 3 skip list", 64'(skip_seen_valid[3]), 64'hE);
    read_reg(PASS_CYCLES, 32'(pass_length), 1'b0);
    repeat (200) @(posedge clk_root);
    check("epoch 1 residual reads", 64'(reads), 64'd1);
    check("epoch 1 residual base", 64'(read_base[0]), 64'd0);
    check("epoch 1 residual length", 64'(read_len[0]), 64'd1789);
    read_reg(EPOCH_COUNT, 32'h1, 1'b0);

    // ------------------------------------------------------------------------
    // Epoch 2 (head 4096): the deferred burst is accepted one chip below the
    // first offset, and a burst two offsets below the last is carried on
    // ------------------------------------------------------------------------
    write_reg(ROUND_LIMIT, 32'h2, 1'b0);
    script(4, 1'b1, 1793, 1792, 4, -17, 16);
    script(5, 1'b1, 3840, 3838, 3, 32767, -32768);
    tick(2);
    wait_idle();
    want_reports[expected++] = report_word(4, 0);
    want_reports[expected++] = report_word(5, 1);
    check("epoch 2 passes", 64'(passes), 64'd6);
    check("epoch 2 regenerations", 64'(regens), 64'd3);
    check("epoch 2 first offset", 64'(t0_seen[4]), 64'd1793);
    check("epoch 2 skip below", 64'(below_seen[4]), 64'd0);
    check("epoch 2 skip list", 64'(skip_seen_valid[4]), 64'h0);
    repeat (200) @(posedge clk_root);
    check("epoch 2 residual base", 64'(read_base[1]), 64'd1789);
    check("epoch 2 residual length", 64'(read_len[1]), 64'd2048);

    // ------------------------------------------------------------------------
    // Epoch 3 (head 6144): the carried entry is in slot 0, a burst below the
    // range without a deferred entry is skipped
    // ------------------------------------------------------------------------
    write_reg(ROUND_LIMIT, 32'h4, 1'b0);
    script(6, 1'b1, 3841, 3840, 31, 100, 100);
    script(7, 1'b1, 3845, 3839, 31, 100, 100);
    script(8, 1'b0, 0, 0, 0, 0, 0);
    tick(3);
    wait_idle();
    want_reports[expected++] = report_word(6, 0);
    check("epoch 3 carried entry", 64'(skip_seen_valid[6]), 64'h1);
    check("epoch 3 carried index", 64'(skip_seen_index[6][0]), 64'hFFD);
    check("epoch 3 carried floor", 64'(skip_seen_floor[6][0]), 64'd24576);
    check("epoch 3 passes", 64'(passes), 64'd9);
    check("epoch 3 regenerations", 64'(regens), 64'd4);
    check("epoch 3 skip list", 64'(skip_seen_valid[8]), 64'h7);

    // ------------------------------------------------------------------------
    // The ranges of epochs 2 and 3 came while the reader was busy and
    // continued its run, and no range waited while it ran dry
    // ------------------------------------------------------------------------
    wait (reads == 3 && words_left == 0);
    repeat (20) @(posedge clk_root);
    check("ranges waiting when the reader ran dry", 64'(dry_waits), 64'd0);
    check("ranges that continued a run", 64'(continued), 64'd2);
    read_reg(STATUS, 32'h0, 1'b0);

    // ------------------------------------------------------------------------
    // Disabled epoch: no rounds, residual still read, and timed from its
    // start to its last word, which is 2,048 words and the reader's delay
    // ------------------------------------------------------------------------
    write_reg(CTRL, 32'h0, 1'b0);
    repeat (200) @(posedge clk_root);
    tick(4);
    repeat (400) @(posedge clk_root);
    check("disabled epoch passes", 64'(passes), 64'd9);
    check("disabled epoch residual reads", 64'(reads), 64'd4);
    check("disabled epoch residual base", 64'(read_base[3]), 64'd8192 - 2307);
    read_reg(STATUS, 32'h2, 1'b0);
    wait (words_left == 0);
    repeat (20) @(posedge clk_root);
    read_reg(STATUS, 32'h0, 1'b0);
    read_reg(EPOCH_COUNT, 32'h4, 1'b0);
    read_reg(EPOCH_CYCLES, 32'd2059, 1'b0);

    // ------------------------------------------------------------------------
    // Report queue full: eight wait, counting the output register, and the
    // rest are dropped and counted
    // ------------------------------------------------------------------------
    write_reg(CTRL, 32'h1, 1'b0);
    rpt_ready <= 1'b0;
    for (int epoch = 0; epoch < 3; epoch++) begin
      for (int round = 0; round < 4; round++) begin
        script(9 + 4 * epoch + round, 1'b1, 9000 + 2048 * epoch + 10 * round,
               9000 + 2048 * epoch + 10 * round, 0, 64 * round, 0);
      end
      tick(5 + epoch);
      wait_idle();
    end
    for (int k = 0; k < 8; k++) begin
      want_reports[expected++] = report_word(9 + k, k % 4);
    end
    wait (reads == 7 && words_left == 0);
    repeat (20) @(posedge clk_root);
    read_reg(STATUS, 32'h84, 1'b0);
    read_reg(DROP_COUNT, 32'h4, 1'b0);
    read_reg(FLAGS, 32'h1, 1'b0);
    write_reg(FLAGS, 32'h6, 1'b0);
    read_reg(FLAGS, 32'h1, 1'b0);
    write_reg(FLAGS, 32'h1, 1'b0);
    read_reg(FLAGS, 32'h0, 1'b0);
    write_reg(DROP_COUNT, 32'h0, 1'b0);
    read_reg(DROP_COUNT, 32'h0, 1'b0);
    rpt_ready <= 1'b1;
    repeat (20) @(posedge clk_root);
    check("reports taken", 64'(reports), 64'(expected));
    for (int k = 0; k < expected; k++) begin
      check($sformatf("report %0d", k), taken[k], want_reports[k]);
    end

    // ------------------------------------------------------------------------
    // Overwritten residual samples
    // ------------------------------------------------------------------------
    for (int k = 0; k < 5; k++) begin
      @(posedge clk_root);
      res_skip <= 1'b1;
      @(posedge clk_root);
      res_skip <= 1'b0;
    end
    repeat (3) @(posedge clk_root);
    read_reg(SKIP_COUNT, 32'h5, 1'b0);
    read_reg(FLAGS, 32'h2, 1'b0);
    write_reg(SKIP_COUNT, 32'h0, 1'b0);
    read_reg(SKIP_COUNT, 32'h0, 1'b0);
    write_reg(FLAGS, 32'h2, 1'b0);

    // ------------------------------------------------------------------------
    // Deadline: with long passes the fourth round cannot end in time
    // ------------------------------------------------------------------------
    pass_length = 13000;
    for (int round = 0; round < 4; round++) begin
      script(21 + round, 1'b1, 20000 + 10 * round, 20000 + 10 * round, 0, 0, 0);
    end
    script(25, 1'b0, 0, 0, 0, 0, 0);
    tick(10);
    wait_idle();
    check("deadline passes", 64'(passes), 64'd24);
    read_reg(FLAGS, 32'h4, 1'b0);
    read_reg(PASS_CYCLES, 32'd13000, 1'b0);

    repeat (400) @(posedge clk_root);
    if (errors == 0) begin
      $display("PASS tb_control");
    end else begin
      $display("FAIL tb_control, %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("FAIL tb_control, watchdog");
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// Clock gate of the bench, the behaviour of clock_gate with its latch
// ----------------------------------------------------------------------------

module bench_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic en_next,
  output logic gclk
);

  logic en_q;
  logic en_latch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q <= 1'b0;
    end else begin
      en_q <= en_next;
    end
  end

  always_latch begin
    if (!clk) begin
      en_latch = en_q;
    end
  end

  assign gclk = clk & en_latch;

endmodule
