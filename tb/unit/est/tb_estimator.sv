// ----------------------------------------------------------------------------
// tb_estimator.sv
// Estimator unit bench against model vectors
// ----------------------------------------------------------------------------

module tb_estimator;

  localparam int SPAN       = 258;
  localparam int WORDS      = 1 + 8 + SPAN + 5;
  localparam int MAX_CASES  = 1024;
  localparam int WATCHDOG   = 2000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         est_start = 1'b0;
  logic [23:0]  est_peak = '0;
  logic         est_prefix = 1'b0;
  logic [255:0] sig = '0;
  logic         strm_start;
  logic [23:0]  strm_base;
  logic [9:0]   strm_len;
  logic         strm_sub;
  logic         strm_valid = 1'b0;
  logic [31:0]  strm_data = '0;
  logic         strm_last = 1'b0;
  logic         est_done;
  logic [23:0]  est_t_floor;
  logic [4:0]   est_frac;
  logic [15:0]  est_dop;
  logic [15:0]  est_amp_i;
  logic [15:0]  est_amp_q;
  logic         busy;
  logic         nco_load;
  logic [23:0]  nco_phase0;
  logic [23:0]  nco_inc;
  logic         nco_step;
  logic [15:0]  nco_cos;
  logic [15:0]  nco_sin;
  logic         nco_valid;

  always #6.06 clk = ~clk;

  estimator dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .est_start   (est_start),
    .est_peak    (est_peak),
    .est_prefix  (est_prefix),
    .sig         (sig),
    .strm_start  (strm_start),
    .strm_base   (strm_base),
    .strm_len    (strm_len),
    .strm_sub    (strm_sub),
    .strm_valid  (strm_valid),
    .strm_data   (strm_data),
    .strm_last   (strm_last),
    .est_done    (est_done),
    .est_t_floor (est_t_floor),
    .est_frac    (est_frac),
    .est_dop     (est_dop),
    .est_amp_i   (est_amp_i),
    .est_amp_q   (est_amp_q),
    .busy        (busy),
    .nco_load    (nco_load),
    .nco_phase0  (nco_phase0),
    .nco_inc     (nco_inc),
    .nco_step    (nco_step),
    .nco_cos     (nco_cos),
    .nco_sin     (nco_sin),
    .nco_valid   (nco_valid)
  );

  // --------------------------------------------------------------------------
  // NCO owner
  // --------------------------------------------------------------------------

  // The regenerator is held idle and lends its NCO, wired as in the top level.
  logic        regen_strm_start;
  logic [23:0] regen_strm_base;
  logic [9:0]  regen_strm_len;
  logic        regen_strm_sub;
  logic        regen_valid;
  logic [31:0] regen_data;
  logic        regen_done;
  logic        regen_busy;

  regenerator u_regen (
    .clk            (clk),
    .rst_n          (rst_n),
    .regen_start    (1'b0),
    .t_floor        (est_t_floor),
    .frac           (est_frac),
    .dop            (est_dop),
    .amp_i          (est_amp_i),
    .amp_q          (est_amp_q),
    .sig            (sig),
    .strm_start     (regen_strm_start),
    .strm_base      (regen_strm_base),
    .strm_len       (regen_strm_len),
    .strm_sub       (regen_strm_sub),
    .regen_valid    (regen_valid),
    .regen_data     (regen_data),
    .sub_done       (1'b0),
    .regen_done     (regen_done),
    .busy           (regen_busy),
    .est_nco_load   (nco_load),
    .est_nco_phase0 (nco_phase0),
    .est_nco_inc    (nco_inc),
    .est_nco_step   (nco_step),
    .nco_cos        (nco_cos),
    .nco_sin        (nco_sin),
    .nco_valid      (nco_valid)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [31:0] vectors [1 + MAX_CASES * WORDS];
  int          cases;
  int          base_word;
  int          errors = 0;

  function automatic logic [31:0] word(input int index);
    return vectors[1 + base_word + index];
  endfunction

  // --------------------------------------------------------------------------
  // Window stream
  // --------------------------------------------------------------------------

  // The bench drives and samples on the falling edge, away from the DUT's
  // registers.

  int          stream_delay;
  int          request_errors = 0;
  logic [23:0] window_first;

  always @(negedge clk) begin
    if (!strm_start && (strm_base != '0 || strm_len != '0)) begin
      request_errors++;
    end
    if (strm_sub !== 1'b0) begin
      request_errors++;
    end
    if (!nco_load && (nco_phase0 != '0 || nco_inc != '0)) begin
      request_errors++;
    end
  end

  task automatic serve_stream();
    logic [23:0] base;
    int          length;
    int          offset;
    forever begin
      @(negedge clk iff strm_start);
      base   = strm_base;
      length = int'(strm_len);
      offset = int'(24'(base - window_first));
      if (offset + length > SPAN) begin
        $display("ERROR stream base %06x length %0d outside the vector", base, length);
        errors++;
        offset = 0;
      end
      repeat (stream_delay) @(negedge clk);
      for (int j = 0; j < length; j++) begin
        strm_valid = 1'b1;
        strm_data  = word(9 + offset + j);
        strm_last  = (j == length - 1);
        @(negedge clk);
      end
      strm_valid = 1'b0;
      strm_data  = '0;
      strm_last  = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  // Word 0 of a case holds the peak in bits 23:0 and the prefix flag in bit 24
  initial begin
    string path;
    int    cycles;
    int    prefix_cases = 0;
    int    latency_min = 1 << 30;
    int    latency_max = 0;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file");
    end
    $readmemh(path, vectors);
    cases = int'(vectors[0]);
    if (cases < 1 || cases > MAX_CASES) begin
      $fatal(1, "bad case count %0d in %s", cases, path);
    end

    stream_delay = 1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    fork
      serve_stream();
    join_none

    for (int c = 0; c < cases; c++) begin
      base_word    = c * WORDS;
      stream_delay = 1 + (c % 4);
      window_first = word(0)[23:0] - 24'd1;
      est_peak     = word(0)[23:0];
      est_prefix   = word(0)[24];
      prefix_cases += int'(est_prefix);
      for (int w = 0; w < 8; w++) begin
        sig[32 * w +: 32] = word(1 + w);
      end
      est_start = 1'b1;
      @(negedge clk);
      est_start  = 1'b0;
      est_peak   = '0;
      est_prefix = 1'b0;
      cycles = 1;
      while (!est_done) begin
        @(negedge clk);
        cycles++;
        if (cycles > WATCHDOG) begin
          $fatal(1, "case %0d: no est_done after %0d cycles", c, WATCHDOG);
        end
      end
      latency_min = (cycles < latency_min) ? cycles : latency_min;
      latency_max = (cycles > latency_max) ? cycles : latency_max;
      if (est_t_floor !== word(9 + SPAN)[23:0] || est_frac !== word(10 + SPAN)[4:0]
          || est_dop !== word(11 + SPAN)[15:0] || est_amp_i !== word(12 + SPAN)[15:0]
          || est_amp_q !== word(13 + SPAN)[15:0]) begin
        errors++;
        $display("MISMATCH case %0d prefix %0d: rtl %06x %0d %04x %04x %04x model %06x %0d %04x %04x %04x", c,
                 word(0)[24], est_t_floor, est_frac, est_dop, est_amp_i, est_amp_q,
                 word(9 + SPAN)[23:0], word(10 + SPAN)[4:0], word(11 + SPAN)[15:0],
                 word(12 + SPAN)[15:0], word(13 + SPAN)[15:0]);
      end
      @(negedge clk);
      if (busy) begin
        errors++;
        $display("ERROR case %0d: busy after est_done", c);
      end
    end

    $display("cases %0d (%0d with prefix), latency %0d to %0d cycles (stream delay 1 to 4)", cases, prefix_cases,
             latency_min, latency_max);
    if (errors == 0 && request_errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL: %0d mismatches, %0d request errors", errors, request_errors);
    end
    $finish;
  end

endmodule
