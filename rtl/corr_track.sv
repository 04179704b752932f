// ----------------------------------------------------------------------------
// corr_track.sv
// Peak, metric sum and detection threshold
// ----------------------------------------------------------------------------

module corr_track #(
  parameter int LANES = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [23:0]      first_offset,
  input  logic [8:0]       skip_below,
  input  logic [7:0]       skip_valid,
  input  logic [7:0][11:0] skip_index,
  input  logic [7:0][29:0] skip_floor,
  input  logic [15:0]      thr_scale,
  input  logic [31:0]      thr_floor,
  input  logic             energy_ready,
  input  logic [39:0]      group_energy,
  input  logic             metric_valid,
  input  logic [31:0]      metric,
  output logic             done,
  output logic             det,
  output logic [23:0]      peak_t,
  output logic [31:0]      peak_metric
);

  localparam int GROUPS = (2048 + LANES - 1) / LANES;
  localparam int STREAM = LANES + 255;
  localparam int REACH  = (255 + LANES - 1) / LANES;

  // Skip window and metric floor of an entry, in offsets either side
  localparam int SKIP_REACH   = 3;
  localparam int SHADOW_REACH = 263;

  // Energy of one group scaled to 256 samples, 16 fractional bits
  localparam logic [15:0] NORM = 16'(((1 << 24) + STREAM / 2) / STREAM);

  // --------------------------------------------------------------------------
  // Field compare
  // --------------------------------------------------------------------------

  // Wide compares are split into 8-bit fields whose flags are registered
  // before they are combined, so no compare chain is longer than 8 bits.

  typedef struct packed {
    logic [3:0] greater;
    logic [3:0] equal;
  } order_t;

  function automatic order_t field_order(input logic [31:0] a, input logic [31:0] b);
    order_t result;
    for (int f = 0; f < 4; f++) begin
      result.greater[f] = a[8*f +: 8] > b[8*f +: 8];
      result.equal[f] = a[8*f +: 8] == b[8*f +: 8];
    end
    return result;
  endfunction

  function automatic logic above(input order_t order);
    return order.greater[3]
         | order.equal[3] & (order.greater[2]
         | order.equal[2] & (order.greater[1]
         | order.equal[1] & order.greater[0]));
  endfunction

  // --------------------------------------------------------------------------
  // Offset counters
  // --------------------------------------------------------------------------

  logic        in_valid;
  logic [31:0] in_metric;
  logic [11:0] index;
  logic [6:0]  lane;
  logic        group_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= metric_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_metric <= metric;
  end

  assign group_end = lane == 7'(LANES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      lane <= '0;
    end else if (clear) begin
      index <= '0;
      lane <= '0;
    end else if (in_valid) begin
      index <= index + 12'd1;
      lane <= group_end ? '0 : lane + 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Candidate test
  // --------------------------------------------------------------------------

  // Each entry is held as the index where its metric floor begins, so the
  // tests per offset are one 14-bit subtract and two range checks.
  logic [7:0][13:0] shadow_start;
  logic [7:0]       near;
  logic [7:0]       shadowed;
  order_t [7:0]     entry_order;
  logic             counted;
  logic             reached;
  logic             reached_now;

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int entry = 0; entry < 8; entry++) begin
        shadow_start[entry] <= {{2{skip_index[entry][11]}}, skip_index[entry]} - 14'(SHADOW_REACH);
      end
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : gen_skip
    logic [13:0] distance;

    assign distance = {3'b000, index[10:0]} - shadow_start[entry];
    assign near[entry] = skip_valid[entry]
                       & (distance >= 14'(SHADOW_REACH - SKIP_REACH))
                       & (distance <= 14'(SHADOW_REACH + SKIP_REACH));
    assign shadowed[entry] = skip_valid[entry] & (distance <= 14'(2 * SHADOW_REACH));
    assign entry_order[entry] = field_order(in_metric, {2'b00, skip_floor[entry]});
  end

  // skip_below is held for the pass, so the index passes it exactly once
  assign reached_now = reached | (index == 12'(skip_below));
  assign counted = ~index[11];

  always_ff @(posedge clk) begin
    if (clear) begin
      reached <= 1'b0;
    end else if (in_valid) begin
      reached <= reached_now;
    end
  end

  logic         cand_valid;
  logic         cand_counted;
  logic         cand_open;
  logic [7:0]   cand_shadowed;
  order_t [7:0] cand_floor_order;
  logic [7:0]   cand_low;
  logic         cand_ok;
  logic         cand_odd;
  logic         cand_group_end;
  logic [31:0]  cand_metric;
  logic [10:0]  cand_offset;
  logic [31:0]  cand_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= in_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    cand_counted <= counted;
    cand_open <= counted & reached_now & ~|near;
    cand_shadowed <= shadowed;
    cand_floor_order <= entry_order;
    cand_odd <= lane[0];
    cand_group_end <= group_end;
    cand_metric <= in_metric;
    cand_offset <= index[10:0];
  end

  // A metric at or below the floor of an entry within reach is no candidate
  for (genvar entry = 0; entry < 8; entry++) begin : gen_floor
    assign cand_low[entry] = cand_shadowed[entry] & ~above(cand_floor_order[entry]);
  end

  assign cand_ok = cand_open & ~|cand_low;

  // A skipped offset enters the search as 0, which never beats a best
  assign cand_value = cand_metric & {32{cand_ok}};

  // --------------------------------------------------------------------------
  // Metric sum
  // --------------------------------------------------------------------------

  // Six 8-bit fields with registered carries. A carry moves up one field
  // per cycle, so the sum is exact five cycles after the last metric.

  logic [47:0] sum_field;
  logic [5:0]  sum_carry;
  logic [31:0] sum_addend;
  logic [47:0] sum_next;
  logic [5:0]  sum_carry_next;
  logic [42:0] metric_sum;

  assign sum_addend = (cand_valid & cand_counted) ? cand_metric : '0;

  always_comb begin
    sum_carry_next[0] = 1'b0;
    for (int f = 0; f < 6; f++) begin
      logic [8:0] field;
      field = {1'b0, sum_field[8*f +: 8]} + 9'(sum_carry[f]);
      if (f < 4) begin
        field = field + {1'b0, sum_addend[8*f +: 8]};
      end
      sum_next[8*f +: 8] = field[7:0];
      if (f < 5) begin
        sum_carry_next[f+1] = field[8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      sum_field <= '0;
      sum_carry <= '0;
    end else begin
      sum_field <= sum_next;
      sum_carry <= sum_carry_next;
    end
  end

  assign metric_sum = sum_field[42:0];

  // --------------------------------------------------------------------------
  // Group best
  // --------------------------------------------------------------------------

  // Metrics are paired by lane before the running maximum, so the loop sees
  // at most one value every two cycles and gets two cycles per compare. The
  // held even lane stays untouched while its pair is resolved, because the
  // next even lane arrives two cycles later at the earliest. With an odd
  // LANES the last lane is sent alone one cycle after it arrives.

  logic        flush;
  logic        pair_go;
  logic [31:0] held_value;
  logic [10:0] held_offset;

  assign pair_go = (cand_valid & cand_odd) | flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= cand_valid & ~cand_odd & cand_group_end;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_valid & ~cand_odd) begin
      held_value <= cand_value;
      held_offset <= cand_offset;
    end
  end

  // pair compare
  logic        pair_valid;
  logic        pair_single;
  logic        pair_group_end;
  order_t      pair_order;
  logic [31:0] pair_value;
  logic [10:0] pair_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= pair_go;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_go) begin
      pair_single <= flush;
      pair_group_end <= flush | cand_group_end;
      pair_order <= field_order(cand_value, held_value);
      pair_value <= cand_value;
      pair_offset <= cand_offset;
    end
  end

  // pair winner, the even lane on a tie
  logic        win_valid;
  logic        win_group_end;
  logic [31:0] win_value;
  logic [10:0] win_offset;
  logic        second_wins;

  assign second_wins = ~pair_single & above(pair_order);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      win_group_end <= pair_group_end;
      win_value <= second_wins ? pair_value : held_value;
      win_offset <= second_wins ? pair_offset : held_offset;
    end
  end

  // running maximum, compare then update
  logic        step_valid;
  logic        step_group_end;
  order_t      step_order;
  logic        better;
  logic [31:0] best;
  logic [10:0] best_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= win_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      step_group_end <= win_group_end;
      step_order <= field_order(win_value, best);
    end
  end

  assign better = above(step_order);

  always_ff @(posedge clk) begin
    if (clear | (step_valid & step_group_end)) begin
      best <= '0;
    end else if (step_valid & better) begin
      best <= win_value;
      best_offset <= win_offset;
    end
  end

  // --------------------------------------------------------------------------
  // Serial multiplier
  // --------------------------------------------------------------------------

  // One shift-and-add engine forms every threshold product, LSB of the
  // 16-bit factor first. The accumulator is kept as 8-bit fields with
  // registered carries. A 17th step adds zero and leaves at most one carry
  // into each field, and the resolve cycle then settles those carries with a
  // lookahead across the eight fields and writes the product back.

  // The group test starts from energy_ready, eight cycles before the
  // group's last metric, so the extra steps and resolve cycles do not
  // lengthen the pass. The group best is ready 26 cycles before JUDGE.

  typedef enum logic [3:0] {
    IDLE,
    NORMALIZE,
    NORMALIZE_RESOLVE,
    SCALE_LOAD,
    SCALE,
    SCALE_RESOLVE,
    JUDGE,
    FINAL,
    FINAL_RESOLVE,
    DECIDE_COMPARE,
    DECIDE
  } state_t;

  state_t      state;
  logic [4:0]  step;
  logic        step_last;
  logic [5:0]  energy_count;
  logic        final_due;
  logic [15:0] factor;
  logic [63:0] addend;
  logic [63:0] acc;
  logic [7:0]  acc_carry;
  logic [63:0] acc_next;
  logic [7:0]  acc_carry_next;
  logic [63:0] resolved;

  assign step_last = step == 5'd16;

  always_comb begin
    acc_carry_next[0] = 1'b0;
    for (int f = 0; f < 8; f++) begin
      logic [8:0] field;
      field = {1'b0, acc[8*f +: 8]} + 9'(acc_carry[f]);
      field = field + {1'b0, factor[0] ? addend[8*f +: 8] : 8'd0};
      acc_next[8*f +: 8] = field[7:0];
      if (f < 7) begin
        acc_carry_next[f+1] = field[8];
      end
    end
  end

  always_comb begin
    logic chain;
    logic full;
    chain = 1'b0;
    full = 1'b0;
    for (int f = 0; f < 8; f++) begin
      chain = acc_carry[f] | (chain & full);
      full = &acc[8*f +: 8];
      resolved[8*f +: 8] = acc[8*f +: 8] + 8'(chain);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_count <= '0;
    end else if (clear) begin
      energy_count <= '0;
    end else if (energy_ready) begin
      energy_count <= energy_count + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      final_due <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      step <= '0;
      final_due <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          step <= '0;
          if (energy_ready) begin
            state <= NORMALIZE;
            final_due <= energy_count == 6'(GROUPS - 1);
          end
        end
        NORMALIZE: begin
          step <= step + 5'd1;
          if (step_last) begin
            state <= NORMALIZE_RESOLVE;
          end
        end
        NORMALIZE_RESOLVE: begin
          step <= '0;
          state <= SCALE_LOAD;
        end
        SCALE_LOAD: begin
          state <= SCALE;
        end
        SCALE: begin
          step <= step + 5'd1;
          if (step_last) begin
            state <= SCALE_RESOLVE;
          end
        end
        SCALE_RESOLVE: begin
          state <= JUDGE;
        end
        JUDGE: begin
          step <= '0;
          state <= final_due ? FINAL : IDLE;
        end
        FINAL: begin
          step <= step + 5'd1;
          if (step_last) begin
            state <= FINAL_RESOLVE;
          end
        end
        FINAL_RESOLVE: begin
          state <= DECIDE_COMPARE;
        end
        DECIDE_COMPARE: begin
          state <= DECIDE;
        end
        default: begin
          step <= '0;
          final_due <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    factor <= {1'b0, factor[15:1]};
    addend <= {addend[62:0], 1'b0};
    acc <= acc_next;
    acc_carry <= acc_carry_next;
    if (state == IDLE) begin
      factor <= NORM;
      acc <= '0;
      acc_carry <= '0;
    end
    if (state == IDLE && energy_ready) begin
      addend <= 64'(group_energy);
    end
    if (state == NORMALIZE_RESOLVE || state == SCALE_RESOLVE || state == FINAL_RESOLVE) begin
      acc <= resolved;
      acc_carry <= '0;
    end
    if (state == SCALE_LOAD) begin
      factor <= thr_scale;
      addend <= 64'(acc[55:16]);
      acc <= '0;
      acc_carry <= '0;
    end
    if (state == JUDGE) begin
      factor <= thr_scale;
      addend <= 64'(metric_sum);
      acc <= '0;
      acc_carry <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Group test and pass peak
  // --------------------------------------------------------------------------

  // A group best is tested against the thresholds of every group within
  // REACH either side. The thresholds of the last REACH groups stay in a
  // ring, and the bests wait in a queue until the threshold of the group
  // REACH later is known, or the pass ends. Slot q of the queue holds the
  // best of the group q groups before the latest threshold, and ring entry
  // r the threshold r groups before the group being inserted.

  // B * 2^17 > T is B > T[58:17], and B has only 32 bits, so a threshold is
  // kept as T[48:17] and a flag for a nonzero T[58:49].
  typedef struct packed {
    logic        over;
    logic [31:0] value;
  } threshold_t;

  typedef struct packed {
    logic        pass;
    logic [31:0] value;
    logic [10:0] offset;
  } queued_t;

  threshold_t [REACH:1] ring;
  logic       [REACH:1] ring_valid;
  queued_t    [REACH:0] queue;
  logic       [REACH:0] queue_valid;
  threshold_t           latest;

  assign latest = '{over: |acc[58:49], value: acc[48:17]};

  // insertion, then the test against the ring two cycles later
  logic               insert;
  logic               insert_test;
  order_t [REACH:1]   ring_order;
  logic   [REACH:1]   ring_fail;

  assign insert = step_valid & step_group_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_test <= 1'b0;
    end else begin
      insert_test <= insert & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_test) begin
      for (int r = 1; r <= REACH; r++) begin
        ring_order[r] <= field_order(queue[0].value, ring[r].value);
      end
    end
  end

  for (genvar r = 1; r <= REACH; r++) begin : gen_ring_test
    assign ring_fail[r] = ring_valid[r] & (ring[r].over | ~above(ring_order[r]));
  end

  logic ring_judge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_judge <= 1'b0;
    end else begin
      ring_judge <= insert_test & ~clear;
    end
  end

  // test of every queued best against the latest threshold
  logic             judge_update;
  logic             latest_over;
  order_t [REACH:0] latest_order;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_update <= 1'b0;
    end else begin
      judge_update <= state == JUDGE & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (state == JUDGE) begin
      latest_over <= latest.over;
      for (int q = 0; q <= REACH; q++) begin
        latest_order[q] <= field_order(queue[q].value, latest.value);
      end
    end
  end

  // retirement of the oldest slot, two cycles per slot, oldest group first
  logic [2:0]  retire_left;
  logic        retire_compare;
  logic        retire_update;
  logic        retire_ok;
  order_t      peak_order;
  logic [31:0] peak;
  logic [10:0] peak_offset;

  assign retire_compare = (retire_left != '0) & ~retire_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_left <= '0;
      retire_update <= 1'b0;
    end else if (clear) begin
      retire_left <= '0;
      retire_update <= 1'b0;
    end else begin
      if (judge_update) begin
        retire_left <= final_due ? 3'(REACH + 1) : 3'd1;
      end else if (retire_update) begin
        retire_left <= retire_left - 3'd1;
      end
      retire_update <= retire_compare & ~judge_update;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_compare) begin
      retire_ok <= queue_valid[REACH] & queue[REACH].pass;
      peak_order <= field_order(queue[REACH].value, peak);
    end
  end

  // queue and ring updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_valid <= '0;
      queue_valid <= '0;
    end else if (clear) begin
      ring_valid <= '0;
      queue_valid <= '0;
    end else begin
      if (insert) begin
        queue_valid[0] <= 1'b1;
      end
      if (state == JUDGE) begin
        ring_valid <= {ring_valid[REACH-1:1], 1'b1};
      end
      if (retire_update) begin
        for (int q = REACH; q > 0; q--) begin
          queue_valid[q] <= queue_valid[q-1];
        end
        queue_valid[0] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      queue[0].pass <= 1'b1;
      queue[0].value <= better ? win_value : best;
      queue[0].offset <= better ? win_offset : best_offset;
    end
    if (ring_judge) begin
      queue[0].pass <= queue[0].pass & ~|ring_fail;
    end
    if (state == JUDGE) begin
      ring <= {ring[REACH-1:1], latest};
    end
    if (judge_update) begin
      for (int q = 0; q <= REACH; q++) begin
        queue[q].pass <= queue[q].pass & ~latest_over & above(latest_order[q]);
      end
    end
    if (retire_update) begin
      for (int q = REACH; q > 0; q--) begin
        queue[q].pass <= queue[q-1].pass;
        queue[q].value <= queue[q-1].value;
        queue[q].offset <= queue[q-1].offset;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      peak <= '0;
      peak_offset <= '0;
    end else if (retire_update & retire_ok & above(peak_order)) begin
      peak <= queue[REACH].value;
      peak_offset <= queue[REACH].offset;
    end
  end

  // --------------------------------------------------------------------------
  // Pass decision
  // --------------------------------------------------------------------------

  // peak * 2^15 > S is peak > S[58:15]
  logic   mean_clear;
  order_t mean_order;
  order_t floor_order;
  logic   floor_ok;
  logic   mean_ok;

  always_ff @(posedge clk) begin
    if (state == DECIDE_COMPARE) begin
      mean_clear <= ~|acc[58:47];
      mean_order <= field_order(peak, acc[46:15]);
      floor_order <= field_order(peak, thr_floor);
    end
  end

  assign floor_ok = above(floor_order) | &floor_order.equal;
  assign mean_ok = mean_clear & above(mean_order);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      det <= 1'b0;
    end else begin
      done <= state == DECIDE;
      if (state == DECIDE) begin
        det <= floor_ok & mean_ok;
      end
    end
  end

  // peak offset from its index, in two 12-bit halves
  logic        peak_carry;
  logic [11:0] peak_low;

  always_ff @(posedge clk) begin
    if (state == DECIDE_COMPARE) begin
      {peak_carry, peak_low} <= {1'b0, first_offset[11:0]} + 13'(peak_offset);
    end
    if (state == DECIDE) begin
      peak_t <= {first_offset[23:12] + 12'(peak_carry), peak_low};
      peak_metric <= peak;
    end
  end

endmodule
