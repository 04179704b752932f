// ----------------------------------------------------------------------------
// ctl_epoch.sv
// Epoch settings, skip list and ownership decision
// ----------------------------------------------------------------------------

module ctl_epoch (
  input  logic            clk,
  input  logic            rst_n,

  // Steps from the sequencer
  input  logic            step_setup,
  input  logic            step_decide1,
  input  logic            step_decide2,
  input  logic            step_decide3,
  input  logic            step_commit,
  input  logic [1:0]      round,

  // Head at the epoch start and the registers sampled there
  input  logic [12:0]     head_block,
  input  logic            ctrl_enable,
  input  logic [2:0]      round_limit,
  input  logic [15:0]     reg_thr_scale,
  input  logic [31:0]     reg_thr_floor,

  // Pass and estimate
  input  logic [23:0]     peak_t,
  input  logic [31:0]     peak_power,
  input  logic [23:0]     est_t_floor,
  input  logic [4:0]      est_frac,
  input  logic [15:0]     est_dop,
  input  logic [15:0]     est_amp_i,
  input  logic [15:0]     est_amp_q,

  // Epoch settings
  output logic            epoch_enable,
  output logic [2:0]      epoch_limit,
  output logic [15:0]     thr_scale,
  output logic [31:0]     thr_floor,
  output logic [23:0]     pass_t0,
  output logic [8:0]      pass_skip_below,
  output logic [7:0]      skip_valid,
  output logic [7:0][11:0] skip_index,
  output logic [7:0][29:0] skip_floor,

  // Decision and report
  output logic            handled,
  output logic [63:0]     report
);

  // ==========================================================================
  // Epoch start
  // ==========================================================================

  // Offsets run from H-2303 to H-256 with H = head_block * 2048, so the low
  // eleven bits of the first offset are a constant.
  logic        started;
  logic        first;
  logic [12:0] first_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started      <= 1'b0;
      first        <= 1'b0;
      epoch_enable <= 1'b0;
      epoch_limit  <= 3'd0;
    end else if (step_setup) begin
      started      <= 1'b1;
      first        <= ~started;
      epoch_enable <= ctrl_enable;
      epoch_limit  <= round_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (step_setup) begin
      first_block <= head_block - 13'd2;
      thr_scale   <= reg_thr_scale;
      thr_floor   <= reg_thr_floor;
    end
  end

  assign pass_t0 = {first_block, 11'd1793};
  assign pass_skip_below = first ? 9'd255 : 9'd0;

  // ==========================================================================
  // Decision pipeline
  // ==========================================================================

  logic [23:0] rounded;
  logic [23:0] relative;
  logic [10:0] amp_i;
  logic [10:0] amp_q;
  logic        owned;
  logic        accepted;
  logic [11:0] peak_index;
  logic        at_reach;
  logic        at_next;
  logic [2:0]  deferred_now;
  logic [2:0]  deferred_next;

  function automatic logic [10:0] amplitude(input logic [15:0] value);
    logic [16:0] biased;
    biased = {value[15], value} + 17'sd16 - 17'(value[15]);
    if (biased[16:15] == 2'b01) begin
      return 11'h3FF;
    end
    return biased[15:5];
  endfunction

  // Rounded time, peak index and report amplitude
  always_ff @(posedge clk) begin
    if (step_decide1) begin
      rounded <= est_t_floor + 24'(est_frac[4]);
      peak_index <= peak_t[11:0] - pass_t0[11:0];
      amp_i   <= amplitude(est_amp_i);
      amp_q   <= amplitude(est_amp_q);
    end
  end

  // Position in the offset range
  always_ff @(posedge clk) begin
    if (step_decide2) begin
      relative <= rounded - pass_t0;
    end
  end

  // Ownership. In the first epoch the refined time itself must not be below
  // zero, which excludes a rounded time of 0 reached from t_floor = -1.
  // A deferred entry is only of use at the next epoch's first offset,
  // because a later epoch accepts a burst at most one chip below it, so the
  // entries are kept as a count of bursts deferred to exactly there.
  logic in_range;
  logic below_zero;

  assign in_range = ~relative[23] & (relative[22:11] == '0) & (~first | (relative[10:0] >= 11'd255));
  assign below_zero = first & (relative == 24'd255) & est_frac[4];

  always_ff @(posedge clk) begin
    if (step_decide3) begin
      owned    <= in_range & ~below_zero;
      accepted <= (relative == 24'hFFFFFF) & (deferred_now != '0);
      at_reach <= (relative[23:11] == '0) & (relative[10:0] >= 11'd2045);
      at_next  <= relative == 24'd2048;
    end
  end

  assign handled = owned | accepted;

  // ==========================================================================
  // Deferred entries
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deferred_now  <= '0;
      deferred_next <= '0;
    end else if (step_setup) begin
      deferred_now  <= deferred_next;
      deferred_next <= '0;
    end else if (step_commit) begin
      if (accepted) begin
        deferred_now <= deferred_now - 3'd1;
      end
      if (at_next) begin
        deferred_next <= deferred_next + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Skip list
  // ==========================================================================

  // Slot 0 holds the entry carried from the previous epoch and slot r+1 the
  // entry of round r. Entries are kept as indices from the epoch's first
  // offset. A handled burst is entered at its rounded time with a floor of
  // 2^-8 of the window power at its peak, any other at its peak with a floor
  // of 2^-2.
  //
  // A handled entry within three offsets of the last one also covers the
  // first offsets of the next epoch, so it is carried there, 2,048 lower.
  // The skip window of one such entry keeps the peak of any later round more
  // than one offset from it, so at most one entry per epoch is carried.
  logic [4:0]       slot_valid;
  logic [4:0][11:0] slot_index;
  logic [4:0][29:0] slot_floor;
  logic [2:0]       slot;
  logic             carry_valid;
  logic [11:0]      carry_index;
  logic [29:0]      carry_floor;
  logic [29:0]      entry_floor;

  assign slot = {1'b0, round} + 3'd1;
  assign entry_floor = handled ? 30'(peak_power[31:8]) : peak_power[31:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid  <= '0;
      carry_valid <= 1'b0;
    end else if (step_setup) begin
      slot_valid  <= {4'b0000, carry_valid};
      carry_valid <= 1'b0;
    end else if (step_commit) begin
      slot_valid[slot] <= 1'b1;
      if (handled & at_reach) begin
        carry_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_setup) begin
      slot_index[0] <= carry_index;
      slot_floor[0] <= carry_floor;
    end
    if (step_commit) begin
      slot_index[slot] <= handled ? relative[11:0] : peak_index;
      slot_floor[slot] <= entry_floor;
    end
    if (step_commit & handled & at_reach) begin
      carry_index <= {1'b1, relative[10:0]};
      carry_floor <= entry_floor;
    end
  end

  assign skip_valid = {3'b000, slot_valid};

  always_comb begin
    skip_index = '0;
    skip_floor = '0;
    for (int index = 0; index < 5; index++) begin
      skip_index[index] = slot_index[index];
      skip_floor[index] = slot_floor[index];
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  assign report = {round, amp_q, amp_i, est_dop, est_frac, est_t_floor[18:0]};

endmodule
