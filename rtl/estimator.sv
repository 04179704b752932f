// ----------------------------------------------------------------------------
// estimator.sv
// Burst timing, Doppler and amplitude estimator
// ----------------------------------------------------------------------------

module estimator
  import est_pkg::*;
  import est_coeffs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         est_start,
  input  logic [23:0]  est_peak,
  input  logic         est_prefix,
  input  logic [255:0] sig,
  output logic         strm_start,
  output logic [23:0]  strm_base,
  output logic [9:0]   strm_len,
  output logic         strm_sub,
  input  logic         strm_valid,
  input  logic [31:0]  strm_data,
  input  logic         strm_last,
  output logic         est_done,
  output logic [23:0]  est_t_floor,
  output logic [4:0]   est_frac,
  output logic [15:0]  est_dop,
  output logic [15:0]  est_amp_i,
  output logic [15:0]  est_amp_q,
  output logic         busy,
  output logic         nco_load,
  output logic [23:0]  nco_phase0,
  output logic [23:0]  nco_inc,
  output logic         nco_step,
  input  logic [15:0]  nco_cos,
  input  logic [15:0]  nco_sin,
  input  logic         nco_valid
);

  localparam int SUM_WIDTH  = 20;
  localparam int SIDE_WIDTH = 21;
  localparam int DIFF_WIDTH = 22;
  localparam int PREV_WIDTH = 18;

  // Eight squares of 17-bit magnitudes
  localparam int ENERGY_WIDTH = 38;

  // Blocks of the lag energies, and of C0 and the lag difference after a
  // prefix pass
  localparam int PREFIX_BLOCKS = 4;

  typedef enum logic [4:0] {
    IDLE,
    READ1,
    DRAIN1,
    ATAN16,
    ATAN32,
    DOPPLER,
    UNWRAP,
    ROUND,
    GAIN,
    READ2,
    DRAIN2,
    NORMALIZE,
    RATIO,
    DRAIN3,
    TIMING,
    PULSE,
    DRAIN4,
    AMPLITUDE,
    DRAIN5,
    ROTATE,
    DRAIN6,
    FINISH
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Shared units and their request buses
  // --------------------------------------------------------------------------

  logic                            seq_mul_valid;
  logic signed [A_WIDTH-1:0]       seq_mul_a;
  logic signed [B_WIDTH-1:0]       seq_mul_b;
  logic [2:0]                      seq_mul_shift;
  logic [5:0]                      seq_mul_tag;
  logic                            horner_mul_valid;
  logic signed [A_WIDTH-1:0]       horner_mul_a;
  logic signed [B_WIDTH-1:0]       horner_mul_b;
  logic [2:0]                      horner_mul_shift;
  logic [5:0]                      horner_mul_tag;
  logic                            res_valid;
  logic signed [PRODUCT_WIDTH-1:0] res_product;
  logic [5:0]                      res_tag;

  est_multiplier u_multiplier (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (seq_mul_valid | horner_mul_valid),
    .in_a        (seq_mul_a | horner_mul_a),
    .in_b        (seq_mul_b | horner_mul_b),
    .in_shift    (seq_mul_shift | horner_mul_shift),
    .in_tag      (seq_mul_tag | horner_mul_tag),
    .out_valid   (res_valid),
    .out_product (res_product),
    .out_tag     (res_tag)
  );

  logic               atan_div_start;
  logic [42:0]        atan_div_numerator;
  logic [42:0]        atan_div_denominator;
  logic               timing_div_start;
  logic [42:0]        timing_div_numerator;
  logic [42:0]        timing_div_denominator;
  logic               div_done;
  logic [15:0]        div_quotient;

  divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (atan_div_start | timing_div_start),
    .numerator   (atan_div_numerator | timing_div_numerator),
    .denominator (atan_div_denominator | timing_div_denominator),
    .done        (div_done),
    .quotient    (div_quotient)
  );

  logic               seq_poly_start;
  logic [1:0]         seq_poly_func;
  logic [15:0]        seq_poly_argument;
  logic               atan_poly_start;
  logic [1:0]         atan_poly_func;
  logic [15:0]        atan_poly_argument;
  logic               timing_poly_start;
  logic [1:0]         timing_poly_func;
  logic [15:0]        timing_poly_argument;
  logic               poly_done;
  logic signed [23:0] poly_value;

  est_horner u_horner (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (seq_poly_start | atan_poly_start | timing_poly_start),
    .func        (seq_poly_func | atan_poly_func | timing_poly_func),
    .argument    (seq_poly_argument | atan_poly_argument | timing_poly_argument),
    .mul_valid   (horner_mul_valid),
    .mul_a       (horner_mul_a),
    .mul_b       (horner_mul_b),
    .mul_shift   (horner_mul_shift),
    .mul_tag     (horner_mul_tag),
    .res_valid   (res_valid),
    .res_product (res_product),
    .res_tag     (res_tag),
    .done        (poly_done),
    .value       (poly_value)
  );

  logic                            atan_start;
  logic signed [PRODUCT_WIDTH-1:0] atan_real;
  logic signed [PRODUCT_WIDTH-1:0] atan_imag;
  logic                            atan_done;
  logic signed [20:0]              atan_angle;

  atan_poly u_atan (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (atan_start),
    .real_part       (atan_real),
    .imag_part       (atan_imag),
    .div_start       (atan_div_start),
    .div_numerator   (atan_div_numerator),
    .div_denominator (atan_div_denominator),
    .div_done        (div_done),
    .div_quotient    (div_quotient),
    .poly_start      (atan_poly_start),
    .poly_func       (atan_poly_func),
    .poly_argument   (atan_poly_argument),
    .poly_done       (poly_done),
    .poly_value      (poly_value),
    .done            (atan_done),
    .angle           (atan_angle)
  );

  logic                            timing_start;
  logic signed [PRODUCT_WIDTH-1:0] timing_numerator;
  logic [PRODUCT_WIDTH-1:0]        timing_denominator;
  logic                            timing_done;
  logic signed [5:0]               timing_fraction;

  timing_map u_timing (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (timing_start),
    .numerator       (timing_numerator),
    .denominator     (timing_denominator),
    .div_start       (timing_div_start),
    .div_numerator   (timing_div_numerator),
    .div_denominator (timing_div_denominator),
    .div_done        (div_done),
    .div_quotient    (div_quotient),
    .poly_start      (timing_poly_start),
    .poly_func       (timing_poly_func),
    .poly_argument   (timing_poly_argument),
    .poly_done       (poly_done),
    .poly_value      (poly_value),
    .done            (timing_done),
    .fraction        (timing_fraction)
  );

  // --------------------------------------------------------------------------
  // Sample input and chips
  // --------------------------------------------------------------------------

  // The chip is looked up in the cycle a sample arrives and registered with
  // it, which keeps the 256-way select out of the accumulate stage.
  logic               second_read;
  logic               prefix;
  logic [8:0]         arrival_index;
  logic               sample_valid;
  logic [8:0]         sample_index;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic               chip_now;
  logic               chip_now_ok;
  logic               chip_prev1;
  logic               chip_prev1_ok;
  logic               chip_prev2;
  logic               chip_prev2_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid  <= 1'b0;
      arrival_index <= '0;
    end else begin
      sample_valid <= strm_valid && (state == READ1 || state == READ2);
      if (strm_start) begin
        arrival_index <= '0;
      end else if (strm_valid) begin
        arrival_index <= arrival_index + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (strm_valid) begin
      sample_index  <= arrival_index;
      sample_i      <= strm_data[15:0];
      sample_q      <= strm_data[31:16];
      chip_now      <= sig[arrival_index[7:0]];
      chip_now_ok   <= !arrival_index[8];
      chip_prev1    <= chip_now;
      chip_prev1_ok <= chip_now_ok && (arrival_index != 9'd0);
      chip_prev2    <= chip_prev1;
      chip_prev2_ok <= chip_prev1_ok && (arrival_index > 9'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Despreading into 16-sample block sums
  // --------------------------------------------------------------------------

  // First read: sample k (from t) with chip k. Second read: sample i (from
  // t - 1) adds chip i-1 to the lag 0 sum, chip i-2 to the lag +1 sum and
  // chip i to the lag -1 sum.
  logic                         lag0_ok;
  logic                         lag0_chip;
  logic signed [16:0]           lag0_term_i;
  logic signed [16:0]           lag0_term_q;
  logic signed [16:0]           up_term_i;
  logic signed [16:0]           up_term_q;
  logic signed [16:0]           down_term_i;
  logic signed [16:0]           down_term_q;
  logic                         block_first;
  logic                         block_last;

  assign lag0_ok   = second_read ? chip_prev1_ok : 1'b1;
  assign lag0_chip = second_read ? chip_prev1 : chip_now;

  assign lag0_term_i = !lag0_ok ? 17'sd0 : (lag0_chip ? -17'(sample_i) : 17'(sample_i));
  assign lag0_term_q = !lag0_ok ? 17'sd0 : (lag0_chip ? -17'(sample_q) : 17'(sample_q));
  assign up_term_i   = !chip_prev2_ok ? 17'sd0 : (chip_prev2 ? -17'(sample_i) : 17'(sample_i));
  assign up_term_q   = !chip_prev2_ok ? 17'sd0 : (chip_prev2 ? -17'(sample_q) : 17'(sample_q));
  assign down_term_i = !chip_now_ok ? 17'sd0 : (chip_now ? -17'(sample_i) : 17'(sample_i));
  assign down_term_q = !chip_now_ok ? 17'sd0 : (chip_now ? -17'(sample_q) : 17'(sample_q));

  // Second-read blocks are i = 0..16, 17..32, ..., 241..257.
  always_comb begin
    if (second_read) begin
      block_first = (sample_index == 9'd0) || (sample_index[3:0] == 4'd1 && sample_index > 9'd16 && !sample_index[8]);
      block_last  = (sample_index[3:0] == 4'd0 && sample_index != 9'd0 && sample_index <= 9'd240)
                    || (sample_index == 9'd257);
    end else begin
      block_first = (sample_index[3:0] == 4'd0);
      block_last  = (sample_index[3:0] == 4'd15);
    end
  end

  // Terms are registered before they are summed, so the chip select, the
  // negation and the accumulate do not share one cycle.
  logic                         term_valid;
  logic                         term_first;
  logic                         term_last;
  logic signed [16:0]           lag0_term_i_q;
  logic signed [16:0]           lag0_term_q_q;
  logic signed [16:0]           up_term_i_q;
  logic signed [16:0]           up_term_q_q;
  logic signed [16:0]           down_term_i_q;
  logic signed [16:0]           down_term_q_q;

  always_ff @(posedge clk) begin
    lag0_term_i_q <= lag0_term_i;
    lag0_term_q_q <= lag0_term_q;
    up_term_i_q   <= up_term_i;
    up_term_q_q   <= up_term_q;
    down_term_i_q <= down_term_i;
    down_term_q_q <= down_term_q;
    term_first    <= block_first;
    term_last     <= block_last;
  end

  logic signed [SUM_WIDTH-1:0]  lag0_sum_i;
  logic signed [SUM_WIDTH-1:0]  lag0_sum_q;
  logic signed [SIDE_WIDTH-1:0] up_sum_i;
  logic signed [SIDE_WIDTH-1:0] up_sum_q;
  logic signed [SIDE_WIDTH-1:0] down_sum_i;
  logic signed [SIDE_WIDTH-1:0] down_sum_q;
  logic                         block_ready;

  always_ff @(posedge clk) begin
    if (term_valid) begin
      lag0_sum_i <= (term_first ? '0 : lag0_sum_i) + SUM_WIDTH'(lag0_term_i_q);
      lag0_sum_q <= (term_first ? '0 : lag0_sum_q) + SUM_WIDTH'(lag0_term_q_q);
      up_sum_i   <= (term_first ? '0 : up_sum_i) + SIDE_WIDTH'(up_term_i_q);
      up_sum_q   <= (term_first ? '0 : up_sum_q) + SIDE_WIDTH'(up_term_q_q);
      down_sum_i <= (term_first ? '0 : down_sum_i) + SIDE_WIDTH'(down_term_i_q);
      down_sum_q <= (term_first ? '0 : down_sum_q) + SIDE_WIDTH'(down_term_q_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid  <= 1'b0;
      block_ready <= 1'b0;
    end else begin
      term_valid  <= sample_valid;
      block_ready <= term_valid && term_last;
    end
  end

  // --------------------------------------------------------------------------
  // Block hold and older sums
  // --------------------------------------------------------------------------

  logic signed [SUM_WIDTH-1:0]  hold_i;
  logic signed [SUM_WIDTH-1:0]  hold_q;
  logic signed [DIFF_WIDTH-1:0] hold_diff_i;
  logic signed [DIFF_WIDTH-1:0] hold_diff_q;
  logic signed [SIDE_WIDTH-1:0] hold_up_i;
  logic signed [SIDE_WIDTH-1:0] hold_up_q;
  logic signed [SIDE_WIDTH-1:0] hold_down_i;
  logic signed [SIDE_WIDTH-1:0] hold_down_q;
  logic signed [PREV_WIDTH-1:0] prev1_i;
  logic signed [PREV_WIDTH-1:0] prev1_q;
  logic signed [PREV_WIDTH-1:0] prev2_i;
  logic signed [PREV_WIDTH-1:0] prev2_q;
  logic [4:0]                   blocks;
  logic                         ops_active;
  logic [3:0]                   op_index;
  logic                         last_op;

  function automatic logic signed [PREV_WIDTH-1:0] quarter(input logic signed [SUM_WIDTH-1:0] sum);
    logic signed [SUM_WIDTH-1:0] biased;
    biased = sum + SUM_WIDTH'(2) - SUM_WIDTH'({1'b0, sum[SUM_WIDTH-1]});
    return PREV_WIDTH'(biased >>> 2);
  endfunction

  always_ff @(posedge clk) begin
    if (block_ready) begin
      hold_i      <= lag0_sum_i;
      hold_q      <= lag0_sum_q;
      hold_diff_i <= DIFF_WIDTH'(up_sum_i) - DIFF_WIDTH'(down_sum_i);
      hold_diff_q <= DIFF_WIDTH'(up_sum_q) - DIFF_WIDTH'(down_sum_q);
      hold_up_i   <= up_sum_i;
      hold_up_q   <= up_sum_q;
      hold_down_i <= down_sum_i;
      hold_down_q <= down_sum_q;
    end
    if (last_op) begin
      prev1_i <= quarter(hold_i);
      prev1_q <= quarter(hold_q);
      prev2_i <= prev1_i;
      prev2_q <= prev1_q;
    end
  end

  // last_op marks the eighth block operation, decoded a cycle early because
  // it enables the 72 older-sum registers. The second read adds six block
  // energy operations after the eight derotations.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks     <= '0;
      ops_active <= 1'b0;
      op_index   <= '0;
      last_op    <= 1'b0;
    end else begin
      if (state == IDLE || state == GAIN) begin
        blocks <= '0;
      end else if (block_ready) begin
        blocks <= blocks + 5'd1;
      end
      last_op <= 1'b0;
      if (block_ready) begin
        ops_active <= 1'b1;
        op_index   <= '0;
      end else if (ops_active) begin
        op_index <= op_index + 4'd1;
        last_op  <= (op_index == 4'd6);
        if (op_index == (second_read ? 4'd13 : 4'd7)) begin
          ops_active <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator file
  // --------------------------------------------------------------------------

  // Four wide registers are reused by every phase: the lag-16 and lag-32
  // products, then the lag 0 and lag difference correlations, then the ratio
  // terms, then the amplitude before and after the floor rotation.
  logic signed [PRODUCT_WIDTH-1:0] file [4];
  logic signed [PRODUCT_WIDTH-1:0] file_old;
  logic signed [PRODUCT_WIDTH-1:0] file_new;
  logic                            file_write;
  logic                            file_clear;

  assign file_write = res_valid && (res_tag[5:4] == DEST_FILE);
  assign file_old   = file[res_tag[1:0]];

  // The clear lands one cycle after the start of each read, long before the
  // first block product, and is registered to keep est_start off 172 enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      file_clear <= 1'b0;
    end else begin
      file_clear <= (state == IDLE && est_start) || (state == GAIN && poly_done);
    end
  end

  // One adder with a carry-in serves all three modes. A separate subtract
  // put the negation's carry chain, an OR tree over the product, ahead of
  // the adder and missed the slow corner by 0.9 ns at placement.
  logic                            file_subtract;
  logic                            file_scale;
  logic signed [PRODUCT_WIDTH-1:0] file_base;
  logic signed [PRODUCT_WIDTH-1:0] file_scaled;
  logic signed [PRODUCT_WIDTH-1:0] file_term;

  // After a prefix pass each rounded block term is written times 4. The
  // select is a flop of its own, so only a 2:1 mux stands ahead of the adder.
  always_ff @(posedge clk) begin
    file_scale <= prefix && (state == READ2);
  end

  assign file_subtract = (res_tag[3:2] == MODE_SUB);
  assign file_base     = (res_tag[3:2] == MODE_LOAD) ? '0 : file_old;
  assign file_scaled   = file_scale ? (res_product <<< 2) : res_product;
  assign file_term     = file_subtract ? ~file_scaled : file_scaled;
  assign file_new      = file_base + file_term + PRODUCT_WIDTH'(file_subtract);

  always_ff @(posedge clk) begin
    if (file_clear) begin
      for (int r = 0; r < 4; r++) begin
        file[r] <= '0;
      end
    end else if (file_write) begin
      file[res_tag[1:0]] <= file_new;
    end
  end

  // --------------------------------------------------------------------------
  // Block energies of the second read
  // --------------------------------------------------------------------------

  // Lag 0, +1 and -1 without derotation, over blocks 0 to 3. A side lag
  // with more energy than lag 0 puts the burst over half a chip away on that
  // side, where the ratio of the timing map no longer follows the timing.
  logic [ENERGY_WIDTH-1:0] energy [3];
  logic                    side_high;
  logic                    side_low;
  logic                    far_high;
  logic                    far_low;
  logic                    clamp_high;
  logic                    clamp_low;

  // Each energy is accumulated in two halves, the low half in the cycle of
  // the product and the high half with its carry one cycle later, because
  // the 40-bit add behind the tag decode missed the slow corner by 1.1 ns at
  // placement. The last high half lands in the cycle before NORMALIZE.
  localparam int ENERGY_LOW = 20;

  logic [ENERGY_LOW-1:0]              energy_low  [3];
  logic [ENERGY_WIDTH-ENERGY_LOW-1:0] energy_high [3];
  logic [ENERGY_LOW:0]                low_sum;
  logic                               high_valid;
  logic [1:0]                         high_index;
  logic                               high_carry;
  logic [ENERGY_WIDTH-ENERGY_LOW-1:0] high_term;
  logic                               energy_write;

  assign energy_write = res_valid && (res_tag[5:4] == DEST_ENERGY);
  assign low_sum      = {1'b0, energy_low[res_tag[1:0]]} + {1'b0, res_product[ENERGY_LOW-1:0]};

  always_ff @(posedge clk) begin
    high_valid <= energy_write && !file_clear;
    high_index <= res_tag[1:0];
    high_carry <= low_sum[ENERGY_LOW];
    high_term  <= res_product[ENERGY_WIDTH-1:ENERGY_LOW];
    if (file_clear) begin
      for (int r = 0; r < 3; r++) begin
        energy_low[r]  <= '0;
        energy_high[r] <= '0;
      end
    end else begin
      if (energy_write) begin
        energy_low[res_tag[1:0]] <= low_sum[ENERGY_LOW-1:0];
      end
      if (high_valid) begin
        energy_high[high_index] <= energy_high[high_index] + high_term
                                   + (ENERGY_WIDTH-ENERGY_LOW)'(high_carry);
      end
    end
  end

  for (genvar r = 0; r < 3; r++) begin : gen_energy
    assign energy[r] = {energy_high[r], energy_low[r]};
  end

  assign side_high = (energy[1] > energy[0]) && (energy[1] >= energy[2]);
  assign side_low  = (energy[2] > energy[0]) && !side_high;

  always_ff @(posedge clk) begin
    if (state == NORMALIZE) begin
      far_high <= side_high && ({1'b0, energy[1]} > {energy[0], 1'b0});
      far_low  <= side_low && ({1'b0, energy[2]} > {energy[0], 1'b0});
      clamp_high <= side_high;
      clamp_low  <= side_low;
    end
  end

  // --------------------------------------------------------------------------
  // Doppler
  // --------------------------------------------------------------------------

  logic signed [20:0] angle16;
  logic signed [20:0] angle32;
  logic signed [22:0] angle_difference;
  logic signed [2:0]  turns;
  logic signed [22:0] unwrapped;
  logic signed [17:0] dop_rounded;
  logic signed [15:0] dop;
  logic [15:0]        gain_argument;
  logic signed [17:0] doppler_gain;
  logic signed [17:0] gain;

  logic signed [22:0] difference_q;
  logic signed [22:0] unwrapped_q;

  // The unwrap takes three cycles to keep each step to one carry chain.
  assign angle_difference = (23'(angle16) <<< 1) - 23'(angle32);
  assign turns            = 3'((difference_q + 23'sd524288) >>> 20);
  assign unwrapped        = 23'(angle32) + (23'(turns) <<< 20);
  assign dop_rounded      = 18'((unwrapped_q + 23'sd16 - 23'(unwrapped_q[22])) >>> 5);

  always_ff @(posedge clk) begin
    if (state == ATAN16 && atan_done) begin
      angle16 <= atan_angle;
    end
    if (state == ATAN32 && atan_done) begin
      angle32 <= atan_angle;
    end
    if (state == DOPPLER) begin
      difference_q <= angle_difference;
    end
    if (state == UNWRAP) begin
      unwrapped_q <= unwrapped;
    end
    if (state == ROUND) begin
      if (dop_rounded > 18'sd32767) begin
        dop <= 16'sd32767;
      end else if (dop_rounded < -18'sd32768) begin
        dop <= -16'sd32768;
      end else begin
        dop <= 16'(dop_rounded);
      end
    end
    if (state == GAIN && poly_done) begin
      doppler_gain <= 18'(poly_value);
    end
    if (res_valid && res_tag[5:4] == DEST_GAIN) begin
      gain <= 18'(res_product);
    end
  end

  assign gain_argument = dop[15] ? ((dop == -16'sd32768) ? 16'hffff : 16'(-dop) << 1) : 16'(dop) << 1;

  // --------------------------------------------------------------------------
  // Timing ratio
  // --------------------------------------------------------------------------

  // The lag 0 correlation is cut to 17 magnitude bits for the b operand. The
  // ratio does not depend on the cut because both terms share it.
  logic [23:0]                 lag0_magnitude;
  logic [2:0]                  norm_shift;
  logic signed [B_WIDTH-1:0]   norm_re;
  logic signed [B_WIDTH-1:0]   norm_im;
  logic [23:0]                 re_magnitude;
  logic [23:0]                 im_magnitude;

  assign re_magnitude   = file[0][23] ? 24'(-file[0][23:0]) : file[0][23:0];
  assign im_magnitude   = file[1][23] ? 24'(-file[1][23:0]) : file[1][23:0];
  assign lag0_magnitude = re_magnitude | im_magnitude;

  always_ff @(posedge clk) begin
    if (state == NORMALIZE) begin
      norm_shift <= '0;
      for (int b = 17; b < 24; b++) begin
        if (lag0_magnitude[b]) begin
          norm_shift <= 3'(b - 16);
        end
      end
    end
  end

  assign norm_re = B_WIDTH'($signed(file[0][23:0]) >>> norm_shift);
  assign norm_im = B_WIDTH'($signed(file[1][23:0]) >>> norm_shift);

  assign timing_numerator   = file[2];
  assign timing_denominator = file[3];

  // --------------------------------------------------------------------------
  // Amplitude
  // --------------------------------------------------------------------------

  logic signed [5:0]  fraction;
  logic [4:0]         fraction_magnitude;
  logic [16:0]        pulse;
  logic signed [15:0] cos_hold;
  logic signed [15:0] sin_hold;

  // The low clamp sits one step beyond half a chip and takes the gain of half a chip
  assign fraction_magnitude = fraction[5] ? ((fraction == -6'sd17) ? 5'd16 : 5'(-fraction)) : 5'(fraction);
  assign pulse              = pulse_gain(fraction_magnitude);

  always_ff @(posedge clk) begin
    if (state == TIMING && timing_done) begin
      if (clamp_high && (far_high || timing_fraction < 0)) begin
        fraction <= 6'sd16;
      end else if (clamp_low && (far_low || timing_fraction > 0)) begin
        fraction <= -6'sd17;
      end else begin
        fraction <= timing_fraction;
      end
    end
    if (nco_valid && second_read) begin
      cos_hold <= nco_cos;
      sin_hold <= nco_sin;
    end
  end

  function automatic logic signed [15:0] saturate16(input logic signed [PRODUCT_WIDTH-1:0] value);
    if (value > PRODUCT_WIDTH'(32767)) begin
      return 16'sd32767;
    end else if (value < -PRODUCT_WIDTH'(32768)) begin
      return -16'sd32768;
    end
    return 16'(value);
  endfunction

  logic signed [15:0] amp0_i;
  logic signed [15:0] amp0_q;

  assign amp0_i = saturate16(file[2]);
  assign amp0_q = saturate16(file[3]);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [23:0] peak;
  logic [2:0]  wait_count;
  logic [1:0]  short_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      wait_count  <= '0;
      short_index <= '0;
      second_read <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          second_read <= 1'b0;
          if (est_start) begin
            state <= READ1;
          end
        end
        READ1: begin
          if (blocks == 5'd16 && !ops_active && !block_ready) begin
            wait_count <= 3'd4;
            state      <= DRAIN1;
          end
        end
        DRAIN1: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            state <= ATAN16;
          end
        end
        ATAN16: begin
          if (atan_done) begin
            state <= ATAN32;
          end
        end
        ATAN32: begin
          if (atan_done) begin
            state <= DOPPLER;
          end
        end
        DOPPLER: begin
          state <= UNWRAP;
        end
        UNWRAP: begin
          state <= ROUND;
        end
        ROUND: begin
          state <= GAIN;
        end
        GAIN: begin
          if (poly_done) begin
            second_read <= 1'b1;
            state       <= READ2;
          end
        end
        READ2: begin
          if (blocks == 5'd16 && !ops_active && !block_ready) begin
            wait_count <= 3'd4;
            state      <= DRAIN2;
          end
        end
        DRAIN2: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          short_index <= '0;
          state       <= RATIO;
        end
        RATIO: begin
          short_index <= short_index + 2'd1;
          if (short_index == 2'd3) begin
            wait_count <= 3'd4;
            state      <= DRAIN3;
          end
        end
        DRAIN3: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            state <= TIMING;
          end
        end
        TIMING: begin
          if (timing_done) begin
            state <= PULSE;
          end
        end
        PULSE: begin
          wait_count <= 3'd4;
          state      <= DRAIN4;
        end
        DRAIN4: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            short_index <= '0;
            state       <= AMPLITUDE;
          end
        end
        AMPLITUDE: begin
          short_index <= short_index + 2'd1;
          if (short_index == 2'd1) begin
            wait_count <= 3'd4;
            state      <= DRAIN5;
          end
        end
        DRAIN5: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            short_index <= '0;
            state       <= ROTATE;
          end
        end
        ROTATE: begin
          short_index <= short_index + 2'd1;
          if (short_index == 2'd3) begin
            wait_count <= 3'd4;
            state      <= DRAIN6;
          end
        end
        DRAIN6: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && est_start) begin
      peak   <= est_peak;
      prefix <= est_prefix;
    end
  end

  // --------------------------------------------------------------------------
  // Stream requests
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strm_start <= 1'b0;
      strm_base  <= '0;
      strm_len   <= '0;
    end else begin
      strm_start <= 1'b0;
      strm_base  <= '0;
      strm_len   <= '0;
      if (state == IDLE && est_start) begin
        strm_start <= 1'b1;
        strm_base  <= est_peak;
        strm_len   <= 10'd256;
      end
      if (state == GAIN && poly_done) begin
        strm_start <= 1'b1;
        strm_base  <= peak - 24'd1;
        strm_len   <= 10'd258;
      end
    end
  end

  assign strm_sub = 1'b0;

  // --------------------------------------------------------------------------
  // NCO requests
  // --------------------------------------------------------------------------

  // Second read: phase zero at t, one step per 16-sample block, each answer
  // taken at the block centre (7.5 samples in). The step for the next block
  // follows the last derotation of the current one. Its answer is captured at
  // the edge that starts the next block's first operation, with no spare
  // cycle, so a longer NCO latency would need a later first operation.
  logic [23:0] dop_wide;
  logic        load_next;
  logic        step_next;
  logic [23:0] phase0_next;
  logic [23:0] inc_next;

  assign dop_wide = 24'(dop);

  always_comb begin
    load_next   = 1'b0;
    step_next   = 1'b0;
    phase0_next = '0;
    inc_next    = '0;
    if (state == GAIN && poly_done) begin
      load_next   = 1'b1;
      step_next   = 1'b1;
      phase0_next = (dop_wide << 7) - (dop_wide << 3);
      inc_next    = dop_wide << 8;
    end else if (state == READ2 && last_op && blocks != 5'd16) begin
      step_next = 1'b1;
    end else if (state == PULSE) begin
      load_next   = 1'b1;
      step_next   = 1'b1;
      phase0_next = dop_wide << 4;
    end
  end

  // The NCO sits in the regenerator, so the requests are registered here to
  // keep the path through its select and phase adder short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_load   <= 1'b0;
      nco_step   <= 1'b0;
      nco_phase0 <= '0;
      nco_inc    <= '0;
    end else begin
      nco_load   <= load_next;
      nco_step   <= step_next;
      nco_phase0 <= phase0_next;
      nco_inc    <= inc_next;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier requests
  // --------------------------------------------------------------------------

  // Block operations, j = 0..7: {re*re, im*im} to the real part and
  // {im*re, -re*im} to the imaginary part, first for the lag-16 (or lag 0)
  // register pair, then for the lag-32 (or lag difference) pair.
  logic                      block_op_enable;
  logic                      head_block;
  logic                      energy_op;
  logic signed [B_WIDTH-1:0] energy_operand;
  logic                      op_group;
  logic                      op_a_imag;
  logic                      op_b_imag;
  logic signed [A_WIDTH-1:0] block_a;
  logic signed [B_WIDTH-1:0] block_b;

  assign energy_op = op_index[3];
  assign op_group  = op_index[2];
  assign op_a_imag = (op_index[1:0] == 2'd1) || (op_index[1:0] == 2'd2);
  assign op_b_imag = op_index[0];

  // The block count already includes the block under operation, so blocks
  // 0 to 3 run while it is at most 4. After a prefix pass the first read
  // forms its lag products from those blocks alone. The second read squares
  // only those blocks, and after a prefix pass derotates only those blocks.
  assign head_block = (blocks <= 5'(PREFIX_BLOCKS));

  always_comb begin
    block_op_enable = 1'b0;
    if (state == READ1 && ops_active) begin
      block_op_enable = (op_group ? (blocks >= 5'd3) : (blocks >= 5'd2)) && (head_block || !prefix);
    end else if (state == READ2 && ops_active) begin
      block_op_enable = head_block || (!energy_op && !prefix);
    end
  end

  // Energy operations 8 to 13 square lag 0, +1 and -1, real then imaginary
  always_comb begin
    case (op_index)
      4'd8:    energy_operand = B_WIDTH'(hold_i >>> 3);
      4'd9:    energy_operand = B_WIDTH'(hold_q >>> 3);
      4'd10:   energy_operand = B_WIDTH'(hold_up_i >>> 3);
      4'd11:   energy_operand = B_WIDTH'(hold_up_q >>> 3);
      4'd12:   energy_operand = B_WIDTH'(hold_down_i >>> 3);
      default: energy_operand = B_WIDTH'(hold_down_q >>> 3);
    endcase
  end

  always_comb begin
    if (second_read && op_group) begin
      block_a = A_WIDTH'(op_a_imag ? hold_diff_q : hold_diff_i);
    end else begin
      block_a = A_WIDTH'(op_a_imag ? hold_q : hold_i);
    end
    if (second_read) begin
      block_b = B_WIDTH'(op_b_imag ? sin_hold : cos_hold);
    end else if (op_group) begin
      block_b = op_b_imag ? prev2_q : prev2_i;
    end else begin
      block_b = op_b_imag ? prev1_q : prev1_i;
    end
  end

  always_comb begin
    seq_mul_valid = 1'b0;
    seq_mul_a     = '0;
    seq_mul_b     = '0;
    seq_mul_shift = '0;
    seq_mul_tag   = '0;
    if (block_op_enable && energy_op) begin
      seq_mul_valid = 1'b1;
      seq_mul_shift = SHIFT_0;
      seq_mul_a     = A_WIDTH'(energy_operand);
      seq_mul_b     = energy_operand;
      seq_mul_tag   = {DEST_ENERGY, MODE_ADD, op_index[2], op_index[1] & ~op_index[2]};
    end else if (block_op_enable) begin
      seq_mul_valid = 1'b1;
      seq_mul_a     = block_a;
      seq_mul_b     = block_b;
      seq_mul_tag   = {DEST_FILE, (op_index[1:0] == 2'd3) ? MODE_SUB : MODE_ADD, op_group, op_index[1]};
      if (second_read) begin
        seq_mul_shift = op_group ? SHIFT_17 : SHIFT_16;
      end else begin
        seq_mul_shift = SHIFT_0;
      end
    end else if (state == RATIO) begin
      // numerator = diff.re * c0n.re + diff.im * c0n.im, denominator likewise with c0
      seq_mul_valid = 1'b1;
      seq_mul_shift = SHIFT_0;
      seq_mul_a     = A_WIDTH'(file[{~short_index[1], short_index[0]}]);
      seq_mul_b     = short_index[0] ? norm_im : norm_re;
      seq_mul_tag   = {DEST_FILE, short_index[0] ? MODE_ADD : MODE_LOAD, 1'b1, short_index[1]};
    end else if (state == PULSE) begin
      seq_mul_valid = 1'b1;
      seq_mul_shift = SHIFT_16;
      seq_mul_a     = A_WIDTH'($signed({1'b0, pulse}));
      seq_mul_b     = doppler_gain;
      seq_mul_tag   = {DEST_GAIN, MODE_LOAD, 2'd0};
    end else if (state == AMPLITUDE) begin
      seq_mul_valid = 1'b1;
      seq_mul_shift = SHIFT_22;
      seq_mul_a     = A_WIDTH'(file[{1'b0, short_index[0]}]);
      seq_mul_b     = gain;
      seq_mul_tag   = {DEST_FILE, MODE_LOAD, 1'b1, short_index[0]};
    end else if (state == ROTATE) begin
      // rot.re = a.re * cos + a.im * sin, rot.im = a.im * cos - a.re * sin
      seq_mul_valid = 1'b1;
      seq_mul_shift = SHIFT_15;
      seq_mul_a     = A_WIDTH'((short_index == 2'd1 || short_index == 2'd2) ? amp0_q : amp0_i);
      seq_mul_b     = B_WIDTH'(short_index[0] ? sin_hold : cos_hold);
      case (short_index)
        2'd0:    seq_mul_tag = {DEST_FILE, MODE_LOAD, 2'd0};
        2'd1:    seq_mul_tag = {DEST_FILE, MODE_ADD, 2'd0};
        2'd2:    seq_mul_tag = {DEST_FILE, MODE_LOAD, 2'd1};
        default: seq_mul_tag = {DEST_FILE, MODE_SUB, 2'd1};
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Unit requests
  // --------------------------------------------------------------------------

  // Each start is a flop of its own, because the first-cycle captures in the
  // units load up to 87 registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      atan_start     <= 1'b0;
      timing_start   <= 1'b0;
      seq_poly_start <= 1'b0;
    end else begin
      atan_start     <= (state == DRAIN1 && wait_count == 3'd1) || (state == ATAN16 && atan_done);
      timing_start   <= (state == DRAIN3 && wait_count == 3'd1);
      seq_poly_start <= (state == ROUND);
    end
  end

  assign atan_real    = (state == ATAN32) ? file[2] : file[0];
  assign atan_imag    = (state == ATAN32) ? file[3] : file[1];

  assign seq_poly_func     = seq_poly_start ? FUNC_GAIN : 2'd0;
  assign seq_poly_argument = seq_poly_start ? gain_argument : '0;

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  logic finishing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      est_done  <= 1'b0;
      busy      <= 1'b0;
    end else begin
      finishing <= (state == DRAIN6 && wait_count == 3'd1);
      est_done  <= finishing;
      busy      <= (state != IDLE) || est_start;
    end
  end

  always_ff @(posedge clk) begin
    if (finishing) begin
      est_dop <= dop;
      if (fraction[5]) begin
        est_t_floor <= peak - 24'd1;
        est_frac    <= 5'(fraction);
        est_amp_i   <= saturate16(file[0]);
        est_amp_q   <= saturate16(file[1]);
      end else begin
        est_t_floor <= peak;
        est_frac    <= 5'(fraction);
        est_amp_i   <= amp0_i;
        est_amp_q   <= amp0_q;
      end
    end
  end

endmodule
