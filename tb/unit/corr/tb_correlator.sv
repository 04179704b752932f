// ----------------------------------------------------------------------------
// tb_correlator.sv
// Correlator unit testbench against model vectors
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_correlator;

  parameter int LANES = 64;

  localparam int CONFIG_WORDS = 35;
  localparam int SPAN_LIMIT   = 4096;

  // --------------------------------------------------------------------------
  // Clock, reset and case data
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6 clk = ~clk;

  logic [31:0] config_words [CONFIG_WORDS];
  logic [31:0] samples [SPAN_LIMIT];
  string       case_path;
  int          latency;

  logic             pass_start;
  logic [23:0]      pass_t0;
  logic [8:0]       pass_skip_below;
  logic [255:0]     sig;
  logic [15:0]      thr_scale;
  logic [31:0]      thr_floor;
  logic [7:0]       skip_valid;
  logic [7:0][11:0] skip_index;
  logic [7:0][29:0] skip_floor;
  logic             strm_start;
  logic [23:0]      strm_base;
  logic [9:0]       strm_len;
  logic             strm_sub;
  logic             strm_valid;
  logic [31:0]      strm_data;
  logic             strm_last;
  logic             pass_done;
  logic             det;
  logic [23:0]      peak_t;
  logic [31:0]      peak_metric;
  logic [31:0]      peak_power;
  logic             peak_prefix;
  logic             busy;

  correlator #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pass_start      (pass_start),
    .pass_t0         (pass_t0),
    .pass_skip_below (pass_skip_below),
    .sig             (sig),
    .thr_scale       (thr_scale),
    .thr_floor       (thr_floor),
    .skip_valid      (skip_valid),
    .skip_index      (skip_index),
    .skip_floor      (skip_floor),
    .strm_start      (strm_start),
    .strm_base       (strm_base),
    .strm_len        (strm_len),
    .strm_sub        (strm_sub),
    .strm_valid      (strm_valid),
    .strm_data       (strm_data),
    .strm_last       (strm_last),
    .pass_done       (pass_done),
    .det             (det),
    .peak_t          (peak_t),
    .peak_metric     (peak_metric),
    .peak_power      (peak_power),
    .peak_prefix     (peak_prefix),
    .busy            (busy)
  );

  // --------------------------------------------------------------------------
  // Window stream model
  // --------------------------------------------------------------------------

  // Streams start a fixed number of cycles after the request and never
  // stall, as the window does for read-only streams.

  int          errors = 0;
  int          streams = 0;
  logic        stream_wait = 1'b0;
  int          stream_delay;
  int          stream_index;
  int          stream_length;
  int          stream_offset;

  always_ff @(posedge clk) begin
    strm_valid <= 1'b0;
    strm_last <= 1'b0;
    strm_data <= 32'hxxxxxxxx;
    if (strm_start) begin
      if (stream_wait || stream_length != 0) begin
        $display("ERROR stream requested while another is active");
        errors++;
      end
      if (strm_sub) begin
        $display("ERROR correlator requested a subtract stream");
        errors++;
      end
      stream_wait <= 1'b1;
      stream_delay <= latency;
      stream_offset <= int'((strm_base - pass_t0) & 24'hffffff);
      stream_length <= int'(strm_len);
      stream_index <= 0;
      streams++;
    end else if (stream_wait) begin
      if (stream_delay <= 1) begin
        stream_wait <= 1'b0;
      end
      stream_delay <= stream_delay - 1;
    end else if (stream_length != 0) begin
      if (stream_offset + stream_index >= SPAN_LIMIT) begin
        $display("ERROR stream read beyond the case span");
        errors++;
      end
      strm_valid <= 1'b1;
      strm_data <= samples[stream_offset + stream_index];
      strm_last <= stream_index == stream_length - 1;
      stream_index <= stream_index + 1;
      if (stream_index == stream_length - 1) begin
        stream_length <= 0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Case run
  // --------------------------------------------------------------------------

  int cycles;

  // --------------------------------------------------------------------------
  // Prefix test of every offset
  // --------------------------------------------------------------------------

  // The tracker's candidate stage takes the offsets of the pass in order.
  // Its prefix bit, the lane's flag and its block's quiet test, must match
  // the model's prefix test for each of the first 2,048.

  logic [31:0] prefix_words [64];
  int          prefix_seen = 0;
  int          prefix_errors = 0;

  always @(posedge clk) begin
    if (dut.u_track.cand_valid) begin
      if (prefix_seen < 2048) begin
        if (dut.u_track.cand_prefix !== prefix_words[prefix_seen / 32][prefix_seen % 32]) begin
          if (prefix_errors < 5) begin
            $display("ERROR prefix test of offset %0d is %0d, expected %0d", prefix_seen,
                     dut.u_track.cand_prefix, prefix_words[prefix_seen / 32][prefix_seen % 32]);
          end
          prefix_errors++;
        end
        prefix_seen++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      $display("FAIL no +case given");
      $finish;
    end
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 3;
    end
    $readmemh({case_path, ".cfg.hex"}, config_words);
    $readmemh({case_path, ".smp.hex"}, samples);
    $readmemh({case_path, ".pfx.hex"}, prefix_words);

    pass_start = 1'b0;
    pass_t0 = config_words[0][23:0];
    pass_skip_below = config_words[1][8:0];
    thr_scale = config_words[2][15:0];
    thr_floor = config_words[3];
    skip_valid = config_words[4][7:0];
    for (int entry = 0; entry < 8; entry++) begin
      skip_index[entry] = config_words[5+entry][11:0];
      skip_floor[entry] = config_words[13+entry][29:0];
    end
    for (int word = 0; word < 8; word++) begin
      sig[32*word +: 32] = config_words[21+word];
    end

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);

    pass_start = 1'b1;
    @(posedge clk);
    pass_start = 1'b0;
    cycles = 1;
    while (!pass_done && cycles < 40000) begin
      @(posedge clk);
      cycles++;
    end

    if (!pass_done) begin
      $display("ERROR pass did not finish");
      errors++;
    end
    if (streams != (2048 + LANES - 1) / LANES) begin
      $display("ERROR %0d streams requested", streams);
      errors++;
    end
    if (det !== config_words[29][0] || peak_t !== config_words[30][23:0] || peak_metric !== config_words[31]
        || peak_power !== config_words[33] || peak_prefix !== config_words[34][0]) begin
      $display("ERROR result det=%0d peak_t=%06h peak_metric=%0d peak_power=%0d peak_prefix=%0d, expected det=%0d peak_t=%06h peak_metric=%0d peak_power=%0d peak_prefix=%0d",
               det, peak_t, peak_metric, peak_power, peak_prefix, config_words[29][0], config_words[30][23:0],
               config_words[31], config_words[33], config_words[34][0]);
      errors++;
    end
    @(posedge clk);
    if (busy) begin
      $display("ERROR busy after pass_done");
      errors++;
    end

    // The result is held until the next pass
    repeat (20) @(posedge clk);
    if (peak_t !== config_words[30][23:0] || peak_power !== config_words[33] || peak_prefix !== config_words[34][0]) begin
      $display("ERROR result not held after pass_done");
      errors++;
    end

    if (prefix_seen != 2048) begin
      $display("ERROR %0d offsets reached the prefix check", prefix_seen);
      errors++;
    end
    errors += prefix_errors;

    if (errors == 0) begin
      $display("PASS %s lanes=%0d latency=%0d cycles=%0d det=%0d peak_t=%06h peak_metric=%0d peak_prefix=%0d",
               case_path, LANES, latency, cycles, det, peak_t, peak_metric, peak_prefix);
    end else begin
      $display("FAIL %s with %0d errors", case_path, errors);
    end
    $finish;
  end

endmodule
