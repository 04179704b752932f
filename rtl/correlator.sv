// ----------------------------------------------------------------------------
// correlator.sv
// Preamble correlator over the newer half-window
// ----------------------------------------------------------------------------

module correlator #(
  parameter int LANES = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pass_start,
  input  logic [23:0]      pass_t0,
  input  logic [8:0]       pass_skip_below,
  input  logic [255:0]     sig,
  input  logic [15:0]      thr_scale,
  input  logic [31:0]      thr_floor,
  input  logic [7:0]       skip_valid,
  input  logic [7:0][11:0] skip_index,
  input  logic [7:0][29:0] skip_floor,
  output logic             strm_start,
  output logic [23:0]      strm_base,
  output logic [9:0]       strm_len,
  output logic             strm_sub,
  input  logic             strm_valid,
  input  logic [31:0]      strm_data,
  input  logic             strm_last,
  output logic             pass_done,
  output logic             det,
  output logic [23:0]      peak_t,
  output logic [31:0]      peak_metric,
  output logic [31:0]      peak_power,
  output logic             peak_prefix,
  output logic             busy
);

  localparam int GROUPS = (2048 + LANES - 1) / LANES;
  localparam int STREAM = LANES + 255;
  localparam int UNITS  = (LANES + 31) / 32;
  localparam int COPIES = (LANES + 15) / 16;

  // --------------------------------------------------------------------------
  // Pass sequencer
  // --------------------------------------------------------------------------

  logic        launch;
  logic        pass_begin;
  logic        stream_active;
  logic        take;
  logic        stream_end;
  logic [5:0]  groups_issued;
  logic [23:0] group_base;
  logic [23:0] launch_base;

  assign pass_begin = pass_start & ~busy;
  assign take = strm_valid & stream_active;
  assign stream_end = take & strm_last;
  assign launch = pass_begin | (stream_end & (groups_issued != 6'(GROUPS)));
  assign launch_base = pass_begin ? pass_t0 : group_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      stream_active <= 1'b0;
      groups_issued <= '0;
      strm_start <= 1'b0;
    end else begin
      if (pass_begin) begin
        busy <= 1'b1;
      end else if (pass_done) begin
        busy <= 1'b0;
      end
      if (launch) begin
        stream_active <= 1'b1;
      end else if (stream_end) begin
        stream_active <= 1'b0;
      end
      if (pass_begin) begin
        groups_issued <= 6'd1;
      end else if (launch) begin
        groups_issued <= groups_issued + 6'd1;
      end
      strm_start <= launch;
    end
  end

  // The request buses of all units are OR-ed at the top, so base and
  // length are driven only with the start pulse.
  always_ff @(posedge clk) begin
    if (launch) begin
      group_base <= launch_base + 24'(LANES);
    end
    strm_base <= launch ? launch_base : '0;
    strm_len <= launch ? 10'(STREAM) : '0;
  end

  assign strm_sub = 1'b0;

  // --------------------------------------------------------------------------
  // Stream input
  // --------------------------------------------------------------------------

  logic [8:0]  chip_count;
  logic        in_valid;
  logic        in_first;
  logic [15:0] in_i;
  logic [15:0] in_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_count <= '0;
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else begin
      if (launch) begin
        chip_count <= '0;
      end else if (take) begin
        chip_count <= chip_count + 9'd1;
      end
      in_valid <= take;
      in_first <= take & (chip_count == 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    in_i <= strm_data[15:0];
    in_q <= strm_data[31:16];
  end

  // --------------------------------------------------------------------------
  // Chip source
  // --------------------------------------------------------------------------

  // Chip k of the signature enters lane 0 with sample k of the stream and
  // moves one lane per cycle, so lane j meets sample k + j with chip k.

  logic [15:0] chip_word;
  logic [3:0]  chip_select;
  logic [3:0]  chip_mark_source;
  logic        chip_boundary;

  assign chip_boundary = take & (chip_count[4:0] == 5'd0) & (chip_count <= 9'd256);

  always_ff @(posedge clk) begin
    chip_word <= sig[{chip_count[7:4], 4'd0} +: 16];
    chip_select <= chip_count[3:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_mark_source <= '0;
    end else begin
      chip_mark_source[0] <= chip_boundary;
      chip_mark_source[3:1] <= '0;
      if (chip_boundary) begin
        case (chip_count)
          9'd0:    chip_mark_source[3:1] <= 3'd1;
          9'd32:   chip_mark_source[3:1] <= 3'd2;
          9'd64:   chip_mark_source[3:1] <= 3'd5;
          9'd128:  chip_mark_source[3:1] <= 3'd3;
          9'd256:  chip_mark_source[3:1] <= 3'd4;
          default: chip_mark_source[3:1] <= 3'd0;
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample broadcast
  // --------------------------------------------------------------------------

  // Every copy feeds 16 lanes. The keep attribute stops synthesis from
  // merging the copies back into one register with a fanout of LANES.

  (* keep *) logic [15:0] copy_i [COPIES];
  (* keep *) logic [15:0] copy_q [COPIES];

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      copy_i[copy] <= in_i;
      copy_q[copy] <= in_q;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic        lane_sign [LANES];
  logic [3:0]  lane_mark [LANES];
  logic [20:0] lane_tap_i [LANES];
  logic [20:0] lane_tap_q [LANES];

  for (genvar j = 0; j < LANES; j++) begin : gen_lane
    logic       sign_in;
    logic [3:0] mark_in;

    if (j == 0) begin : gen_head
      assign sign_in = chip_word[chip_select];
      assign mark_in = chip_mark_source;
    end else begin : gen_chain
      assign sign_in = lane_sign[j-1];
      assign mark_in = lane_mark[j-1];
    end

    corr_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .sample_i     (copy_i[j/16]),
      .sample_q     (copy_q[j/16]),
      .chip_sign_in (sign_in),
      .chip_mark_in (mark_in),
      .chip_sign    (lane_sign[j]),
      .chip_mark    (lane_mark[j]),
      .tap_i        (lane_tap_i[j]),
      .tap_q        (lane_tap_q[j])
    );
  end

  // --------------------------------------------------------------------------
  // Squaring units
  // --------------------------------------------------------------------------

  // Lanes 32u to 32u+31 reach a segment end in turn, one per cycle, so a
  // plain OR over the gated taps selects the lane for unit u.

  logic        unit_valid [UNITS];
  logic [30:0] unit_upper [UNITS];
  logic [10:0] unit_lower [UNITS];
  logic        unit_flag [UNITS];
  logic [27:0] first_threshold;
  logic [27:0] prefix_threshold;

  for (genvar u = 0; u < UNITS; u++) begin : gen_unit
    localparam int FIRST = 32 * u;
    localparam int COUNT = (LANES - FIRST < 32) ? LANES - FIRST : 32;

    logic [20:0] tap_i;
    logic [20:0] tap_q;
    logic [2:0]  tap_mark;
    logic        tap_first;
    logic        tap_second;
    logic        tap_half;
    logic        tap_last;

    always_comb begin
      tap_i = '0;
      tap_q = '0;
      tap_mark = '0;
      for (int j = FIRST; j < FIRST + COUNT; j++) begin
        tap_i = tap_i | lane_tap_i[j];
        tap_q = tap_q | lane_tap_q[j];
        tap_mark = tap_mark | lane_mark[j][3:1];
      end
    end

    assign tap_first = tap_mark == 3'd2;
    assign tap_second = tap_mark == 3'd5;
    assign tap_half = tap_mark == 3'd3;
    assign tap_last = tap_mark == 3'd4;

    corr_energy u_energy (
      .clk          (clk),
      .rst_n        (rst_n),
      .tap_i        (tap_i),
      .tap_q        (tap_q),
      .tap_first    (tap_first),
      .tap_second   (tap_second),
      .tap_half     (tap_half),
      .tap_last     (tap_last),
      .first_threshold  (first_threshold),
      .prefix_threshold (prefix_threshold),
      .metric_valid (unit_valid[u]),
      .upper        (unit_upper[u]),
      .lower        (unit_lower[u]),
      .prefix_flag  (unit_flag[u])
    );
  end

  logic        metric_valid;
  logic [30:0] upper;
  logic [10:0] lower;
  logic        metric_flag;

  always_comb begin
    metric_valid = 1'b0;
    upper = '0;
    lower = '0;
    metric_flag = 1'b0;
    for (int u = 0; u < UNITS; u++) begin
      metric_valid = metric_valid | unit_valid[u];
      upper = upper | (unit_upper[u] & {31{unit_valid[u]}});
      lower = lower | (unit_lower[u] & {11{unit_valid[u]}});
      metric_flag = metric_flag | (unit_flag[u] & unit_valid[u]);
    end
  end

  // --------------------------------------------------------------------------
  // Window power
  // --------------------------------------------------------------------------

  // Lanes 8b to 8b+7 share the power of the 256 samples from lane 8b's
  // first one: the difference of the group's running power sum after
  // sample 8b+255 and before sample 8b, both in units of 256. The sums
  // before samples 0, 8, 16 and so on wait in a shift register until their
  // window ends. Each power is held for eight samples, and the tracker takes
  // it two cycles before lane 8b's metric.
  //
  // The prefix test (specification, section 4.1) reads the same sums. After
  // the last block's sum the register rotates once every eight samples,
  // ROTATIONS times, a multiple of BLOCKS, so that it is back in order
  // before the first window ends. A sum is thus always found at the
  // position given by the number of eight-sample steps since it was taken,
  // modulo BLOCKS: the sum before sample 8b at step 5 while the running sum
  // goes from sample 8b+41 to 8b+48, and at step 9 from 8b+73 to 8b+80.
  // Running sums beyond sample 128 can exceed 30 bits; their differences
  // of at most 80 samples stay exact modulo 2^30.

  localparam int BLOCKS       = LANES / 8;
  localparam int POWER_DELAY  = 3;
  localparam int ROTATIONS    = BLOCKS * ((9 + BLOCKS - 1) / BLOCKS);
  localparam int FIRST_READ   = 5 % BLOCKS;
  localparam int PREFIX_READ  = 9 % BLOCKS;

  if (LANES % 8 != 0) begin : gen_lane_check
    $error("LANES must be a multiple of 8");
  end

  logic [31:0] sample_power;
  logic [1:0]  energy_valid;
  logic [1:0]  energy_first;
  logic [39:0] energy_sum;
  logic [39:0] energy_before;
  logic [8:0]  energy_count;
  logic [8:0]  energy_index;
  logic        power_step;
  logic        power_push;
  logic        power_rotate;
  logic        power_due;
  logic [29:0] power_base [BLOCKS];
  logic [4:0]  prefix_length [BLOCKS];
  logic        power_valid;
  logic [31:0] window_power;
  logic [POWER_DELAY:1] power_valid_pipe;

  // The squarer reads strm_data rather than in_i, because its first stage
  // takes the place of the in_i register and the sample power must stay
  // aligned with energy_valid.
  corr_power #(
    .WIDTH (15)
  ) u_sample_power (
    .clk   (clk),
    .mag_i (strm_data[14:0] ^ {15{strm_data[15]}}),
    .neg_i (strm_data[15]),
    .mag_q (strm_data[30:16] ^ {15{strm_data[31]}}),
    .neg_q (strm_data[31]),
    .power (sample_power)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid <= '0;
      energy_first <= '0;
      power_due <= 1'b0;
      power_valid <= 1'b0;
      power_valid_pipe <= '0;
    end else begin
      energy_valid <= {energy_valid[0], in_valid};
      energy_first <= {energy_first[0], in_first};
      power_due <= energy_valid[1] & (energy_index >= 9'd255) & (energy_index[2:0] == 3'd7);
      power_valid <= power_due;
      power_valid_pipe <= {power_valid_pipe[POWER_DELAY-1:1], power_valid};
    end
  end

  assign energy_before = energy_first[1] ? '0 : energy_sum;
  assign energy_index = energy_first[1] ? '0 : energy_count;
  assign power_step = energy_valid[1] & (energy_index[2:0] == 3'd0);
  assign power_push = power_step & (energy_index < 9'(LANES));
  assign power_rotate = power_step & (energy_index >= 9'(LANES)) & (energy_index < 9'(LANES + 8 * ROTATIONS));

  // --------------------------------------------------------------------------
  // Prefix powers
  // --------------------------------------------------------------------------

  // The power since the sum before sample 8b, read at a fixed position,
  // is taken when the running sum reaches sample 8b+41+i and 8b+73+i, and
  // registered. In the next cycle a squaring unit tests lane 8b+i's first
  // segment against q + floor(q/4), with q an eighth of the first power,
  // and its first two segments against a quarter of the second power
  // (corr_energy). The add follows the register, where the path to the
  // units' flags has room for it. Both powers fall in the steps given
  // above. In the cycle after lane 8b's second test the bit length of its
  // power is written beside the sum before sample 8b, which carries it to
  // the window's end for the quiet test.

  logic [29:0] first_power;
  logic [29:0] prefix_power;
  logic [26:0] first_eighth;
  logic [29:0] prefix_held;
  logic        length_due;
  logic [31:0] window_next;
  logic        block_quiet;

  function automatic logic [5:0] bit_length(input logic [31:0] value);
    logic [5:0] length;
    length = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (value[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
    return length;
  endfunction

  assign first_power = energy_before[37:8] - power_base[FIRST_READ];
  assign prefix_power = energy_before[37:8] - power_base[PREFIX_READ];
  assign first_threshold = 28'(first_eighth) + 28'(first_eighth[26:2]);
  assign prefix_threshold = prefix_held[29:2];
  assign length_due = energy_valid[1] & (energy_index[2:0] == 3'd2) &
                      (energy_index >= 9'd74) & (energy_index <= 9'(LANES + 66));
  assign window_next = energy_sum[39:8] - 32'(power_base[BLOCKS-1]);

  always_ff @(posedge clk) begin
    if (energy_valid[1]) begin
      energy_sum <= energy_before + 40'(sample_power);
      energy_count <= energy_index + 9'd1;
    end
    first_eighth <= first_power[29:3];
    prefix_held <= prefix_power;
    if (power_push | power_rotate | power_due) begin
      power_base[0] <= power_rotate ? power_base[BLOCKS-1] : energy_before[37:8];
      prefix_length[0] <= prefix_length[BLOCKS-1];
      for (int block = 1; block < BLOCKS; block++) begin
        power_base[block] <= power_base[block-1];
        prefix_length[block] <= prefix_length[block-1];
      end
    end
    if (length_due) begin
      prefix_length[PREFIX_READ] <= 5'(bit_length(32'(prefix_held)));
    end
    // The window is quiet when its power is at least 2^(L+2) for a prefix
    // power of L bits, that is when its bit length exceeds L+2
    if (power_due) begin
      window_power <= window_next;
      block_quiet <= bit_length(window_next) > 6'(prefix_length[BLOCKS-1]) + 6'd2;
    end
  end

  // --------------------------------------------------------------------------
  // Peak tracking and threshold
  // --------------------------------------------------------------------------

  corr_track #(
    .LANES (LANES)
  ) u_track (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (pass_begin),
    .first_offset (pass_t0),
    .skip_below   (pass_skip_below),
    .skip_valid   (skip_valid),
    .skip_index   (skip_index),
    .skip_floor   (skip_floor),
    .thr_scale    (thr_scale),
    .thr_floor    (thr_floor),
    .metric_valid (metric_valid),
    .upper        (upper),
    .lower        (lower),
    .metric_flag  (metric_flag),
    .power_valid  (power_valid_pipe[POWER_DELAY]),
    .power        (window_power),
    .power_quiet  (block_quiet),
    .done         (pass_done),
    .det          (det),
    .peak_t       (peak_t),
    .peak_metric  (peak_metric),
    .peak_power   (peak_power),
    .peak_prefix  (peak_prefix)
  );

endmodule
