// ----------------------------------------------------------------------------
// corr_track.sv
// Peak, spread sum and detection threshold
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
  input  logic             metric_valid,
  input  logic [30:0]      upper,
  input  logic [10:0]      lower,
  input  logic             metric_flag,
  input  logic             power_valid,
  input  logic [31:0]      power,
  input  logic             power_quiet,
  output logic             done,
  output logic             det,
  output logic [23:0]      peak_t,
  output logic [31:0]      peak_metric,
  output logic [31:0]      peak_power,
  output logic             peak_prefix
);

  localparam int GROUPS = (2048 + LANES - 1) / LANES;
  localparam int LAST   = GROUPS * LANES - 1;

  // Skip window and metric floor of an entry, in offsets either side
  localparam int SKIP_REACH   = 3;
  localparam int SHADOW_REACH = 263;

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
  // Offset counter
  // --------------------------------------------------------------------------

  logic        in_valid;
  logic [30:0] in_upper;
  logic [10:0] in_lower;
  logic        in_flag;
  logic        in_fresh;
  logic        fresh_seen;
  logic        fresh_late;
  logic [31:0] in_power;
  logic        in_quiet;
  logic [11:0] index;
  logic        last_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_fresh <= 1'b0;
      fresh_seen <= 1'b0;
      fresh_late <= 1'b0;
    end else begin
      in_valid <= metric_valid;
      in_fresh <= power_valid;
      fresh_seen <= in_fresh;
      fresh_late <= fresh_seen;
    end
  end

  // A window power comes two cycles ahead of every eighth metric
  always_ff @(posedge clk) begin
    in_upper <= upper;
    in_lower <= lower;
    in_flag <= metric_flag;
    if (power_valid) begin
      in_power <= power;
      in_quiet <= power_quiet;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
    end else if (clear) begin
      index <= '0;
    end else if (in_valid) begin
      index <= index + 12'd1;
    end
  end

  assign last_in = in_valid & (index == 12'(LAST));

  // --------------------------------------------------------------------------
  // Skip entries
  // --------------------------------------------------------------------------

  // The entries are held by the control unit for the whole pass
  logic [7:0] near;
  logic [7:0] shadowed;
  logic       counted;
  logic       reached;
  logic       reached_now;

  for (genvar entry = 0; entry < 8; entry++) begin : gen_skip
    logic [13:0] distance;

    // index - (entry - SHADOW_REACH), from 0 to 2 x SHADOW_REACH in the
    // entry's reach
    assign distance = {3'b000, index[10:0]} - {{2{skip_index[entry][11]}}, skip_index[entry]} + 14'(SHADOW_REACH);
    assign near[entry] = skip_valid[entry]
                       & (distance >= 14'(SHADOW_REACH - SKIP_REACH))
                       & (distance <= 14'(SHADOW_REACH + SKIP_REACH));
    assign shadowed[entry] = skip_valid[entry] & (distance <= 14'(2 * SHADOW_REACH));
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

  // --------------------------------------------------------------------------
  // Spread metric
  // --------------------------------------------------------------------------

  // The spread metric is twice the smaller of the offset's two half sums,
  // each rounded down to six significant bits. A rounded value travels as
  // its six bits and a shift, whose order is the order of the values.

  function automatic logic [10:0] round_code(input logic [30:0] value);
    logic [4:0] shift;
    shift = '0;
    for (int bit_index = 6; bit_index < 31; bit_index++) begin
      if (value[bit_index]) begin
        shift = 5'(bit_index - 5);
      end
    end
    return {shift, 6'(value >> shift)};
  endfunction

  function automatic logic [31:0] spread_value(input logic [10:0] code);
    return 32'(code[5:0]) << (code[10:6] + 5'd1);
  endfunction

  logic        half_valid;
  logic        half_counted;
  logic        half_open;
  logic [7:0]  half_shadowed;
  logic        half_odd;
  logic [10:0] half_offset;
  logic [10:0] half_lower;
  logic [10:0] half_upper;
  logic        half_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= in_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    half_counted <= counted;
    half_open <= counted & reached_now & ~|near;
    half_shadowed <= shadowed;
    half_odd <= index[0];
    half_offset <= index[10:0];
    half_lower <= in_lower;
    half_upper <= round_code(in_upper);
    half_flag <= in_flag;
  end

  logic        order_valid;
  logic        order_counted;
  logic        order_open;
  logic [7:0]  order_shadowed;
  logic        order_odd;
  logic [10:0] order_offset;
  logic [10:0] order_code;
  logic        order_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= half_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    order_counted <= half_counted;
    order_open <= half_open;
    order_shadowed <= half_shadowed;
    order_odd <= half_odd;
    order_offset <= half_offset;
    order_code <= half_lower > half_upper ? half_upper : half_lower;
    order_flag <= half_flag;
  end

  logic        spread_valid;
  logic        spread_counted;
  logic        spread_open;
  logic [7:0]  spread_shadowed;
  logic        spread_odd;
  logic [10:0] spread_offset;
  logic [10:0] spread_code;
  logic [31:0] spread;
  logic        spread_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spread_valid <= 1'b0;
    end else begin
      spread_valid <= order_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    spread_counted <= order_counted;
    spread_open <= order_open;
    spread_shadowed <= order_shadowed;
    spread_odd <= order_odd;
    spread_offset <= order_offset;
    spread_code <= order_code;
    spread <= spread_value(order_code);
    spread_flag <= order_flag;
  end

  // --------------------------------------------------------------------------
  // Window threshold
  // --------------------------------------------------------------------------

  // THR_SCALE times the window power, one four-bit digit of the scale per
  // cycle from the top, ready when the first of the power's eight offsets
  // reaches the candidate test. Each digit's product is registered before
  // it is added, so that no cycle holds both a multiply and a 48-bit add.
  // The product is kept as bits 40:9 and a flag for a nonzero bits 47:41.
  // The last two powers stay for the peak.

  logic [2:0]  scale_step;
  logic [35:0] scale_digit_product;
  logic [47:0] scale_acc;
  logic [47:0] scale_next;
  logic [3:0]  scale_digit;
  logic        window_over;
  logic [31:0] window_threshold;
  logic        window_quiet;
  logic        power_slot;
  logic [31:0] power_ring [2];

  always_comb begin
    case (scale_step)
      3'd0:    scale_digit = thr_scale[15:12];
      3'd1:    scale_digit = thr_scale[11:8];
      3'd2:    scale_digit = thr_scale[7:4];
      default: scale_digit = thr_scale[3:0];
    endcase
  end

  assign scale_next = {scale_acc[43:0], 4'd0} + 48'(scale_digit_product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_step <= '0;
    end else if (in_fresh) begin
      scale_step <= 3'd1;
    end else if (scale_step != 3'd0) begin
      scale_step <= scale_step == 3'd4 ? 3'd0 : scale_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    scale_digit_product <= 36'(in_power) * 36'(scale_digit);
    if (scale_step == 3'd1) begin
      scale_acc <= 48'(scale_digit_product);
    end else begin
      scale_acc <= scale_next;
    end
    if (scale_step == 3'd4) begin
      window_over <= |scale_next[47:41];
      window_threshold <= scale_next[40:9];
      window_quiet <= in_quiet;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      power_slot <= '0;
    end else if (fresh_seen) begin
      power_ring[power_slot] <= in_power;
      power_slot <= ~power_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Candidate test
  // --------------------------------------------------------------------------

  logic         cand_valid;
  logic         cand_open;
  logic [7:0]   cand_shadowed;
  order_t [7:0] cand_floor_order;
  order_t       cand_window_order;
  logic         cand_window_over;
  logic         cand_prefix;
  logic [7:0]   cand_low;
  logic         cand_whole;
  logic         cand_ok;
  logic         cand_odd;
  logic [10:0]  cand_code;
  logic [10:0]  cand_offset;
  logic [10:0]  cand_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= spread_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    cand_open <= spread_open;
    cand_shadowed <= spread_shadowed;
    for (int entry = 0; entry < 8; entry++) begin
      cand_floor_order[entry] <= field_order(spread, {2'b00, skip_floor[entry]});
    end
    cand_window_order <= field_order(spread, window_threshold);
    cand_window_over <= window_over;
    cand_prefix <= spread_flag & window_quiet;
    cand_odd <= spread_odd;
    cand_code <= spread_code;
    cand_offset <= spread_offset;
  end

  // A metric at or below the floor of an entry within reach is no candidate
  for (genvar entry = 0; entry < 8; entry++) begin : gen_floor
    assign cand_low[entry] = cand_shadowed[entry] & ~above(cand_floor_order[entry]);
  end

  // An offset that fails the window test can still pass by its prefix
  assign cand_whole = ~cand_window_over & above(cand_window_order);
  assign cand_ok = cand_open & ~|cand_low & (cand_whole | cand_prefix);

  // A refused offset enters the search as 0, which never beats the peak
  assign cand_value = cand_code & {11{cand_ok}};

  // --------------------------------------------------------------------------
  // Spread sum
  // --------------------------------------------------------------------------

  // The sum of the spread metrics of the 2,048 offsets, in six 8-bit fields
  // with registered carries. A carry moves up one field per cycle, so the
  // sum is exact five cycles after the last offset.

  logic [47:0] sum_field;
  logic [5:0]  sum_carry;
  logic [31:0] sum_addend;
  logic [47:0] sum_next;
  logic [5:0]  sum_carry_next;
  logic [42:0] metric_sum;

  assign sum_addend = (spread_valid & spread_counted) ? spread : '0;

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
  // Pass peak
  // --------------------------------------------------------------------------

  // Values are paired by offset before the running maximum, so the loop
  // sees at most one value every two cycles and gets two cycles per
  // compare. The held even offset stays untouched while its pair is
  // resolved, because the next even offset arrives two cycles later at the
  // earliest. Offset 2,047 is odd, so every candidate is paired.

  logic [10:0] held_value;
  logic [10:0] held_offset;
  logic        held_prefix;
  logic        pair_go;

  assign pair_go = cand_valid & cand_odd;

  always_ff @(posedge clk) begin
    if (cand_valid & ~cand_odd) begin
      held_value <= cand_value;
      held_offset <= cand_offset;
      held_prefix <= ~cand_whole;
    end
  end

  // pair compare
  logic        pair_valid;
  logic        pair_greater;
  logic [10:0] pair_value;
  logic [10:0] pair_offset;
  logic        pair_prefix;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= pair_go & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_go) begin
      pair_greater <= cand_value > held_value;
      pair_value <= cand_value;
      pair_offset <= cand_offset;
      pair_prefix <= ~cand_whole;
    end
  end

  // pair winner, the even offset on a tie
  logic        win_valid;
  logic [10:0] win_value;
  logic [10:0] win_offset;
  logic        win_prefix;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= pair_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      win_value <= pair_greater ? pair_value : held_value;
      win_offset <= pair_greater ? pair_offset : held_offset;
      win_prefix <= pair_greater ? pair_prefix : held_prefix;
    end
  end

  // running maximum, compare then update, with the window power of the
  // peak's eight offsets from the ring
  logic        step_valid;
  logic        better;
  logic [10:0] best;
  logic [10:0] best_offset;
  logic [31:0] best_power;
  logic        best_prefix;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= win_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      better <= win_value > best;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      best <= '0;
      best_offset <= '0;
      best_power <= '0;
      best_prefix <= 1'b0;
    end else if (step_valid & better) begin
      best <= win_value;
      best_offset <= win_offset;
      best_power <= power_ring[win_offset[3]];
      best_prefix <= win_prefix;
    end
  end

  // --------------------------------------------------------------------------
  // Serial multiplier
  // --------------------------------------------------------------------------

  // One shift-and-add engine forms THR_SCALE times the spread sum, LSB of
  // the scale first. The accumulator is kept as 8-bit fields with
  // registered carries. A 17th step adds zero and leaves at most one carry
  // into each field, and the resolve cycle then settles those carries with
  // a lookahead across the eight fields. The product starts DRAIN_CYCLES
  // after the last metric. The sum and the peak are final after ten, and the
  // rest keeps the pass at its specified length.

  localparam int DRAIN_CYCLES = 31;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    FINAL,
    FINAL_RESOLVE,
    DECIDE_COMPARE,
    DECIDE
  } state_t;

  state_t      state;
  logic [4:0]  step;
  logic        step_last;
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
      state <= IDLE;
      step <= '0;
    end else if (clear) begin
      state <= IDLE;
      step <= '0;
    end else begin
      case (state)
        IDLE: begin
          step <= '0;
          if (last_in) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          step <= step + 5'd1;
          if (step == 5'(DRAIN_CYCLES - 1)) begin
            step <= '0;
            state <= FINAL;
          end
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
    if (state != FINAL) begin
      factor <= thr_scale;
      addend <= 64'(metric_sum);
      acc <= '0;
      acc_carry <= '0;
    end
    if (state == FINAL_RESOLVE) begin
      acc <= resolved;
      acc_carry <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Pass decision
  // --------------------------------------------------------------------------

  // peak * 2^15 > S is peak > S[58:15]
  logic [31:0] peak;
  logic        mean_clear;
  order_t      mean_order;
  order_t      floor_order;
  logic        floor_ok;
  logic        mean_ok;

  assign peak = spread_value(best);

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
      {peak_carry, peak_low} <= {1'b0, first_offset[11:0]} + 13'(best_offset);
    end
    if (state == DECIDE) begin
      peak_t <= {first_offset[23:12] + 12'(peak_carry), peak_low};
      peak_metric <= peak;
      peak_power <= best_power;
      peak_prefix <= best_prefix;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A window power arrives two cycles ahead of every eighth metric of the
  // pass
  power_aligned: assert property (@(posedge clk) disable iff (!rst_n)
    in_fresh |=> metric_valid);
  power_block: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid |-> fresh_late == (index[2:0] == 3'd0));

endmodule
